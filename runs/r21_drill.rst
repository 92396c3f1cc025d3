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

``make drill DRILL_CORES=4 DRILL_SIGNOFF_ARGS="--record -j 4"`` ran in a
fresh clone of commit c89213a, the sources of release 1.2, at the flow's
8 threads and beside the release run and the clean rebuild of run r22.
The figures below are from that run unless a line names a trial. A trial
of the same steps on a merge of commits 9aa8513 (the drill), 7d920df (the
spare cells) and 1652869 (the metal-only change stage) gave a buggy and a
fixed DEF equal byte for byte to this run's.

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

The stage took 173 s from the buggy block's routed database to the fixed
database, DEF, parasitics, GDS and views (156 s in the trial). It used ten spares, added and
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

``make drill`` ended with a whole ``signoff run`` of the variant with
``--record`` at four cores (3,699 s, its own checks of the fixed block
included). equiv proves the fix equal to the synthesis of the released RTL
register by register, with the spare flip-flop paired to
``u_regs.compute_hold_count_q[3]``, and frozen finds no change to the
cells, pins, outline, clock tree or the layers V6 to M9.

.. code-block:: text

   signoff run signoff/bromo_pec-drill.toml --record -j 4      (commit c89213a)
   PASS  equiv        6 of 6 items passed, 628 s
           pass registers: 12264 of 12264 registers' next states proved equal to the synthesised netlist
   PASS  frozen       11 of 11 items passed, 282 s
           base_layers, pins, pin_order, outline, clock_tree: 0 changes
           layer/V6, M7, V7, M8, V8, M9: 0 changes
   PASS  gatesim      22 of 22 items passed, 2806 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
            ... wire_length_um=3.7342e+05 power_mw=86.543 setup_slack_ns=0.067067 hold_slack_ns=0.008282
   SIGNOFF PASS bromo_pec-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote 18 figures under ``bromo_pec-drill`` in
``runs/signoff.csv``. The fixed block's own checks (``make drill-checks``:
M7 reservation, chains, cell count, loop slack and the scan shift through
all nine chains with the used spare flip-flop) passed, and the layout
comparison failed on its spoiled copy, as it must.

The buggy block was timed by ``signoff run --only slack`` in the trial,
on a DEF equal to this run's buggy DEF. Release 1.2 is run r22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Buggy block
     - Fixed block
     - Release 1.2
   * - Setup at SS, func
     - +67.1 ps
     - +67.1 ps
     - +75.6 ps
   * - Hold at SS, func and shift
     - +18.5 ps, +24.6 ps
     - +18.4 ps, +24.6 ps
     - +19.2 ps, +19.2 ps
   * - Hold at FF, func and shift
     - +8.3 ps
     - +8.3 ps
     - +9.1 ps
   * - Worst loop slack, own script
     - not measured
     - 80.0 ps (lane 6)
     - 93.6 ps (lane 1)
   * - Placed cells, of them spares
     - 59,205, 1,067
     - 59,205, 1,067 (10 in use)
     - 58,879, 1,067
   * - Wire length
     - not measured (the fix added 195.8 um)
     - 373,421 um
     - 377,961 um
   * - Power at TT, stream window
     - not measured
     - 86.5 mW
     - 86.8 mW

The buggy block is its own build of a different netlist, so it differs
from release 1.2 by its placement and repair, not by the fix. The fix
moved no worst path.

Turnaround
----------

.. code-block:: text

   metal-only change: 179 s
   sign-off of the fix: 3699 s
   from the buggy block's routed database to a signed-off fix: 3878 s

That is 65 minutes, on a machine shared with the release run and a clean
rebuild for most of it. The metal-only change itself took 3 minutes. The
buggy block took about 4 minutes to build, and the whole ``make drill``
110 minutes. Deriving the change list by hand is not counted.

Not run
-------

The lock check of the variant lists its files and pending rows, and the
locked limits are included by the variant's configuration. The buggy
block's loop slack, wire length and power were not measured. Hold padding did not act,
since no changed end came under the 10 ps margin.
