Sign-off after closure
======================

This run signs off the block as it stands after the closure work: the core
one row inside the die's south and north edges, a hold margin of 10 ps, the
post-route repair with hold buffers at the ends alone, the hand-off views
with their checks, the requantizer's unit test, the delayed-start bench run
and the bound checks of the surviving mutants. ``make layout THREADS=8``
rebuilt every stage, and ``signoff run signoff/bromo_pec.toml --record -j
8`` judged commit e2a4cff and wrote ``runs/signoff.csv``. The locked limits
now hold the outline as a goal (``die_area_um2`` at most 30,431 um2), and
it passes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 2307 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (b6a59f8)
     - This run (e2a4cff)
   * - Setup slack at SS, sign-off
     - +48.0 ps
     - +28.3 ps
   * - Hold slack at SS and FF, sign-off
     - +3.8 ps (FF)
     - +15.2 ps and +9.1 ps
   * - Worst loop slack (lane), own script
     - 44.2 ps (3)
     - 53.0 ps (3)
   * - ``band_cycles``
     - 1056
     - 1056
   * - Cells, synthesized and placed
     - 54,339 and 61,277
     - 54,339 and 63,020
   * - Utilization at the floorplan and placed
     - 53.5%
     - 53.7% and 54.8% of the core
   * - Power, workload at TT
     - 80.3 mW
     - 80.4 mW
   * - Static IR drop, VDD and VSS
     - 1.85% and 1.03%
     - 1.86% and 1.06%
   * - Coverage, lines and branches
     - 99.2% and 97.9%
     - 99.2% and 97.9%
   * - Mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - Die
     - 214.272 x 142.020 um
     - 214.272 x 142.020 um, GDS and abstract held to it

Hold now keeps at least 9.1 ps at every corner, above the 6 ps that flat
timing of the chip takes from a block's internal hold. Setup at SS fell by
20 ps against run r08. The worst path runs from the coarse unit's set
index register ``u_coarse.g_lane[1].set_2_q[1]`` into the scaler through a
hold buffer that the clock tree stage placed for the 10 ps margin. In run
r12 a build before the M5 straps ran to the die's edges read 18 ps more
setup after detailed route. The cause has not been isolated further, and the
slack stays positive.

Global route ended with 2 tracks of overflow on 2 gcell edges, which
detailed routing resolved with no violation (run r08 had none). The placed
cells rose by 1,743, almost all hold buffers (6,333 against
4,512), because the stages before routing aim at 10 ps where they aimed at
5 ps. The post-route repair added 33 of them.

The project's own checks ran on the same build (``make -k routed-checks
fault-checks sim-4state cdc-stress``): floorplan and scan targets, the
clock report (261.9 ps of insertion and 7.5 ps of port skew at SS, 42.2 ps
of clock slew at TT), loop slack of every lane, M7 reservation, SLVT share
(1.0%), boundary, LEF abstract and Liberty views (112 comparisons within
4 ps), scan shift through all nine chains, the cell count, the
requantizer's unit test, the bench's delayed-start expectation, the bound
checks, the four-state reset run and the crossing stress test (8 of 8
seeds). Each failed as it must on its spoiled input.
