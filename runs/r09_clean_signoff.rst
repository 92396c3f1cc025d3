Sign-off from a clean checkout with three kernel sets
=====================================================

``make signoff`` ran in a fresh clone of commit d6429e5 with an empty build
folder and an empty home folder, at eight threads. It rebuilt every stage
from synthesis to GDS and the views, ran the sign-off command with every
check, then the project's own checks. It took 30 minutes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equalled run r08's (setup +48.0 ps at SS, hold +3.8
ps at FF, ``band_cycles`` 1056, 61,277 placed cells), so the record check
passed. The project's own checks passed: floorplan and scan targets, clock
report, loop slack of every lane, M7 reservation, SLVT share, scan shift
through all nine chains, the four-state reset run and the crossing stress
test (8 of 8 seeds). Each failed as it must on its spoiled input, the
crossing stress test on the register block of commit 5163020 (0 of 8
seeds).

The commits after d6429e5 change only documents (the definition of a band
start in the specification, the review table and the README).
