Sign-off from a clean checkout after the second review
======================================================

``make signoff`` ran in a fresh clone of commit f9eb3c1 with an empty build
folder and an empty home folder, at eight threads. It rebuilt every stage
from synthesis to GDS and the views on the outline of 214.272 by 142.020
um, ran the sign-off command with every check, then the project's own
checks. It took 31 minutes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled run r06's (setup +37.3 ps at SS, hold +5.6 ps at FF,
``band_cycles`` 1056, 61,331 placed cells, 80.1 mW, 1.84% drop, mutants
28 of 30 and 15 of 20), so the record check passed and the flow repeats
exactly at a fixed thread count.

The project's own checks passed: floorplan and scan targets, clock report,
loop slack of every lane, M7 reservation, SLVT share, scan shift through all
nine chains, the four-state reset run and the crossing stress test (8 of 8
seeds). Each failed as it must on its spoiled input, the crossing stress
test on the register block of commit 5163020 (0 of 8 seeds).

The crossing stress test of this commit had no path delay in its
synchronizer model. Commit c16a203 added it, after this run; the design
passes that version on all eight seeds as well (run by hand on the same
RTL, and in CI).
