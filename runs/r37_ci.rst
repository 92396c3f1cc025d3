CI of release 1.5
=================

``.ci/run`` in a fresh clone of commit 6059633 with an empty home folder
and a bare environment, started beside the ECO level's record run of run
r35:

.. code-block:: text

   ci: ci-checks-fault passed
   ci: ci-eco1-function passed
   ci: ci-eco1-early passed
   ci: ci-eco1-bench-fault passed
   ci: ci-eco1-locked-bench passed
   21 passed, 0 failed
   ci exit 0 in 988 s

The four steps of the ECO level start in the background at the start of
``make ci``, on four cores each, and are counted with the others at the
end. Their logs in ``build/ci`` ended:

.. code-block:: text

   ci-eco1-function     SIGNOFF PARTIAL bromo_pec-eco1 (not signed off): 4 passed   elapsed 528 s
   ci-eco1-early        SIGNOFF PARTIAL bromo_pec-eco1 (not signed off): 3 passed   elapsed 149 s
   ci-eco1-bench-fault  ignored_clear: 1869 passed, 27 failed, as it must            elapsed 329 s
   ci-eco1-locked-bench 11 runs, 0 failed, 23096 ms together                         elapsed 127 s

The function run (lock, design, bench, coverage and mutants on the patched
RTL and bench) is the longest of them and ended about eight minutes before
the main chain. The lock check is not applicable in the clone, which has
no lock beside it. With the ECO's steps CI took 988 s against 851 to 904 s
before (run r34), beside a sign-off run in both cases.

After the release records, ``.ci/run`` ran again the same way in a fresh
clone of commit b4dbbc8, alone on the machine: 21 passed, 0 failed, exit
0 in 770 s.
