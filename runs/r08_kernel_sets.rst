Third kernel set
================

The review of the frame seam found that lane 0 of a seam band used the seam
band's kernel, so a kernel committed for the next frame also reached the
closing frame's last row (R18). With two sets selected by band parity this
could not be avoided: the band after a seam band loads the set that lane 0
of the seam band still uses. Three sets, selected by a set index that
travels with each pixel, let the last row keep its own frame's kernel, and
a closing band now takes no commit. This run is the sign-off of commit
b6a59f8: the flow rebuilt every stage on the same outline, then
``signoff run --record`` at eight threads and the project's own checks.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before the change, the bench written for it failed ``seams`` on 426 beats
(the two seam bands after a commit) and ``kernel_writes`` on 171 (a closing
band took the commit). The select of three sets added 767 cells, and the
tap select became the worst placed path (13.7 ps against 16.0 ps). After
the clock tree and routing the slack came back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r06 (d768378)
     - This run (b6a59f8)
   * - Setup slack at SS, sign-off
     - +37.3 ps
     - +48.0 ps
   * - Hold slack at FF, sign-off
     - +5.6 ps
     - +3.8 ps
   * - Worst loop slack (lane), own script
     - 73.2 ps (4)
     - 44.2 ps (3)
   * - ``band_cycles``
     - 1056
     - 1056
   * - Cells, synthesized and placed
     - 53,572 and 61,331
     - 54,339 and 61,277
   * - Utilization at the floorplan
     - 53.0%
     - 53.5%
   * - Power, workload at TT
     - 80.1 mW
     - 80.3 mW
   * - Static IR drop, VDD and VSS
     - 1.84% and 1.03%
     - 1.85% and 1.03%
   * - Coverage, lines and branches
     - 99.2% and 97.8%
     - 99.2% and 97.9%
   * - Mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The loop slack fell by 29 ps although the loop logic did not change; the
placement of the lanes moved with the new select logic. Every lane keeps at
least 44 ps. The project's own checks passed (floorplan and scan targets,
clock report with 255.6 ps of insertion and 10.5 ps of port skew at SS,
loop slack, M7 reservation, SLVT share at 0.7%, scan shift through all nine
chains, the four-state reset run, the crossing stress test on 8 of 8
seeds), and each failed on its spoiled input.

The seven surviving mutants are the same mutations as in run r06, under new
numbers (19, 20, 91, 93, 101, 106, 108), with the same judgement.
