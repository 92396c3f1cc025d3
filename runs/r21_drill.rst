The drill: a seeded bug fixed in metal
======================================

The drill proves the metal-only fix path on a bug that the released RTL
does not have. A patch to a copy of the RTL narrows the compute side's
reset hold counter (``u_regs.compute_hold_count_q``) from four bits to
three, so its load of 10 cycles truncates to 2. The fabric side then sees
the compute reset end about 8 ns early, and a compute-side access that
starts less than 14 ns after ``rst_n`` rises is performed and answered
OKAY, where *Bromo-PEC interface*, section Resets, refuses it. ``make
drill`` builds that copy through the same flow, with the same spare cells,
shows the sign-off bench failing on it, fixes the routed block with the
metal-only change stage and signs the fix off as ``bromo_pec-drill``.

The figures below come from a trial of ``make drill``'s steps on a merge
of commits 9aa8513 (the drill), 7d920df (the spare cells) and 1652869 (the
metal-only change stage), before the three were joined on one branch.

The bug and the bench
---------------------

Only the bench's resets run catches the bug, on the RTL and on both
netlists, from every start. The other ten runs pass.

.. code-block:: text

   make drill-bench
   drill-bench: FAIL at 175759.735 ns: access 11.7 ns after rst_n rises answered OKAY, as it must

   make drill-gatesim
   FAIL  gatesim      20 of 22 items passed, 1113 s
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL at
                175759.735 ns: access 11.7 ns after rst_n rises answered OKAY
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...

.. list-table::
   :header-rows: 1

   * - Compute-side reads after ``rst_n`` rises, resets run
     - Last ERROR
     - First OKAY
   * - Released RTL
     - 11.7 ns
     - 19.6 ns
   * - Buggy RTL and netlists
     - 3.7 ns
     - 11.7 ns
   * - Fixed layout and the released synthesis (gate level)
     - 11.7 ns
     - 19.6 ns

The change list
---------------

The released RTL was synthesized again (``build/drill/released/synth``,
equal to the main synthesis of the same commit) and its registers compared
with the buggy netlist's. One register is new
(``u_regs.compute_hold_count_q[3]``) and four have another next state
(bits 0 to 2 of the counter and ``u_regs.compute_hold_q``). Their cones in
the buggy layout end at the counter's own flip-flops and the synchronized
reset. With h for the buggy hold condition (the reset, or a count other
than 0), the released counter is:

- bit 3 takes the reset or bit 3 and h
- bits 0 to 2 take their buggy next value, or 1 while bit 3 is set and h is
  not, so the count wraps from 0 to 7
- ``compute_hold_q`` takes h or bit 3

h and its complement are nets of the buggy layout (``_043640_`` and
``_043639_``), as is a local copy of the inverted reset (``net1874``). The
change file (``flow/changes/drill.tcl``) puts bit 3 on a spare flip-flop
read at QN and builds the rest from an OAI21, a NAND2, a NOR2 and three OR2
(each a NOR2 and an inverter). These functions were compared with the
released counter in all 32 states of the four bits and the reset before
the stage ran.

The metal-only change
---------------------

The stage took 156 s from the buggy block's routed database to the fixed
database, DEF, parasitics, GDS and views. It used ten spares, added and
moved no cell, needed no hold buffer and routed on M2 to M6 alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare
     - Fetched from
   * - Bit 3 of the counter
     - ``spare_f22_flop1`` (SDFHx1)
     - 5.6 um
   * - Bit 3's next state, OAI21
     - ``spare_r00_oai21``
     - 9.3 um
   * - ``compute_hold_q``'s next state, NAND2
     - ``spare_r00_nand2``
     - 5.5 um
   * - Wrap condition, NOR2
     - ``spare_r00_nor2``
     - 7.4 um
   * - Bit 0's next state, NOR2 and INV
     - ``spare_g72_nor2``, ``spare_g72_inv``
     - 5.1 um, 5.7 um
   * - Bit 1's next state, NOR2 and INV
     - ``spare_g71_nor2``, ``spare_g71_inv``
     - 13.7 um, 9.0 um
   * - Bit 2's next state, NOR2 and INV
     - ``spare_g73_nor2``, ``spare_g73_inv``
     - 21.2 um, 12.4 um

Each group holds one NOR2, so the fourth NOR2 came from the group 21.2 um
away. The stage's report:

.. code-block:: text

   nets rerouted: 16, pruned only: 4, wire added: 195.76 um
   change by layer: M2 +19.27 um, M3 +50.76 um, M4 +95.23 um, M5 +21.19 um, M6 +9.31 um,
                    V1 +9, V2 +16, V3 +36, V4 +22, V5 +6
   worst setup of changed ends at SS: 416.2 ps (u_regs.compute_hold_count_q[2]$_DFFE_PP_/D)
   worst hold of changed ends at FF: 24.7 ps (u_regs.rdata_c_q[10]$_DFFE_PP_/SI)
   changed ends under the hold margin: 0
   cells added, removed, moved or changed: 0

``scripts/compare_layouts.py`` found only the 20 changed nets different, and
no shape changed on V6, M7, V7, M8, V8 or M9.

Sign-off of the fix
-------------------

The checks below ran on ``signoff/bromo_pec-drill.toml`` with its
defaults, each group at four cores. The fix is proved equal to the released
synthesis register by register, with the spare flip-flop paired to
``u_regs.compute_hold_count_q[3]``.

.. code-block:: text

   signoff run signoff/bromo_pec-drill.toml --only equiv,rtl,frozen,structure,crossings -j 4 -v
   PASS  structure    7 of 7 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 190 s
           pass registers: 12264 of 12264 registers' next states proved equal to the synthesised netlist
   PASS  frozen       11 of 11 items passed, 214 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/M7: 0 changes
   PASS  rtl          7 of 7 items passed, 844 s
   figures: crossings=1375 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

   signoff run signoff/bromo_pec-drill.toml --only slack,clocks,electrical,parasitics,corners -j 4 -v
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  electrical   13 of 13 items passed, 447 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  corners      11 of 11 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 953 s

   signoff run signoff/bromo_pec-drill.toml --only gatesim -j 4
   PASS  gatesim      22 of 22 items passed, 1118 s

``rtl`` rests on random runs for 2,074 of its 37,554 compare points, where
release 1.1 left 2,078 of 37,526 to them (run r18). The fix moves no worst
path, and the buggy block was timed the same way for the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Buggy block
     - Fixed block
   * - Setup at SS, func
     - +67.1 ps
     - +67.1 ps
   * - Hold at SS, func and shift
     - +18.5 ps, +24.6 ps
     - +18.4 ps, +24.6 ps
   * - Hold at FF, func and shift
     - +8.3 ps
     - +8.3 ps
   * - Placed cells, of them spares
     - 59,205, 1,067
     - 59,205, 1,067 (10 in use)

Turnaround
----------

From the buggy block's routed database the fixed layout, its parasitics,
GDS and views were ready in 156 s. The checks above took 14 minutes for the
logic group and 16 for timing, run side by side, and then 19 for the
gate-level runs, all at four cores on a shared machine. The buggy block
itself took 3.4 minutes to build. Deriving and checking the change list by
hand is not counted.

Not run
-------

A whole ``signoff run`` of the variant, and with it bench, coverage,
mutants, size, placement, macros, grid, routing, antenna, power, drop, DRC,
LVS, the SDC checks, goals and record, has not run, so the fix is not yet
signed off and ``runs/signoff.csv`` has no rows for ``bromo_pec-drill``.
The released block with spare cells was not timed beside it.
