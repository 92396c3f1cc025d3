CI of release 1.3
=================

``.ci/run`` in a fresh clone of commit e52eed5 with an empty home folder,
started beside the clean rebuild and both release runs of run r28:

.. code-block:: text

   ci: ci-reset-window passed
   ci: ci-reset-window-fault passed
   ...
   15 passed, 0 failed
   exit 0 in 719 s

The two new steps run the register window test of both grades and its
fault run.
