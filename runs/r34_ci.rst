CI of release 1.4
=================

``.ci/run`` in a fresh clone of commit fe7a83c with an empty home folder
and a bare environment, started beside the 1.1 GHz grade's release run of
run r33:

.. code-block:: text

   ci: ci-early passed
   ci: ci-compact-floorplan passed
   ci: ci-compact-early passed
   ...
   17 passed, 0 failed
   ci exit 0 in 904 s

The two new steps place the compact derivative with its floorplan check
and run the sign-off command's early checks on its placed design (SIGNOFF
PARTIAL, 5 passed, as an early run gives at best). They added about two
and a half minutes.

After the stamp change of commit ee3058b, ``.ci/run`` ran again in a fresh
clone of commit 50abdf3 the same way, alone: 17 passed, 0 failed, exit 0
in 851 s.
