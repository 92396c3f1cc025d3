The 1.1 GHz grade recorded
==========================

Both grades built on commit b4c6f88, in which a grade places a spare
flip-flop group whose clock sink still stands over an SRAM's keep-out at
the nearest point outside it (run r25). The 1.0 GHz block's routed DEF is
again release 1.2's byte for byte (sha256 afaa9274...). The grade's flow
took about four minutes at 8 threads.

.. code-block:: text

   signoff run signoff/bromo_pec-1100.toml --record      (commit b4c6f88)
   PASS  frozen       4 of 4 items passed     ports, pins, pin_order, outline: 0 changes
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.068849 hold_slack_ns=0.008051 power_mw=95.4006 leakage_power_mw=1.047
            clock_power_mw=5.658 macro_power_mw=73.41 placed_cells=60585 wire_length_um=390015
            router_violations=0 synth_cells=56235
   drop/VDD   2.0651 % (at most 3), 14.5 mV at u_coarse.u_coarse_rows.u_macro
   drop/VSS   1.1773 % (at most 3), 8.24 mV at u_coarse.u_coarse_rows.u_macro
   SIGNOFF PASS bromo_pec-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/bromo_pec.toml --record      (commit b4c6f88)
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (every row of bromo_pec in runs/signoff.csv rewritten with the value it had)

   make loop-paths GRADE=1100 LOOP_SPEF=<sign-off's SS extraction>
   lane     slack  cells  SLVT   cell ps   wire ps  clk-q ps
   0        105.4     22    11     637.4       3.6      91.5
   1        112.5     19     6     637.5       4.3     100.9
   2        131.2     16     3     600.3       4.3     100.9
   3         97.3     20     7     646.0       2.9      97.0
   4         97.6     18     5     649.6       3.1      97.0
   5         76.1     19     8     653.2       3.2     101.7
   6        103.1     18     8     621.3       3.6     106.1
   7        110.9     18     2     628.7       4.0      97.4
   worst loop slack 76.1 ps: every loop keeps 45.0 ps down to a period of 877.9 ps, 1.139 GHz

The sign-off figures by mode and corner: setup +68.8 ps at SS in func
(+360.8 ps in shift), hold +18.6 ps (func) and +24.6 ps (shift) at SS, and
+8.1 ps in both modes at FF. Global route ended with 2 tracks of overflow
on 2 gcell edges, and detailed routing with no violation.

The project's own checks of the grade's layout (``make GRADE=1100 -k
routed-checks fault-checks``) passed, each failing on its spoiled input,
once the grade's clock table in the integration notes was taken from this
layout: the Liberty check had failed 38 of 112 comparisons against the
table of run r25's layout, whose clock insertion differed by up to 8 ps.
Figures: 920 hold buffers, 640 clock buffers and 1,067 spares in 60,585
placed cells; SLVT 10.6%; clock insertion 279.1 ps after the tree and
256.5 ps routed, port skew 7.1 ps, slew 46.6 ps at TT; spare reach
17.7 um and 39.3 um; chains of 1,521 to 1,522 flip-flops and 122; the
grade's abstract equal to the 1.0 GHz block's in 15 items. The 1.0 GHz
block's own checks and the RTL's tests, each with its fault run, passed
on the same commit, the reset window test among them.

The stage for metal-only changes took the grade's routed database at its
period with its toy change (``tests/cases/metal_eco_swap_1100.tcl``: like
inputs of a NAND2 in the fine convolver and of an AO221 in the dose scaler
with a net on M7 swapped): 4 nets rerouted, 0.04 um less wire, nothing on
V6 or above changed, no router violation, changed ends +95.8 ps of setup
at SS and +31.4 ps of hold at FF, 196 s from the start database to the
written outputs at 4 threads. ``make metal-eco-checks`` (M7 reservation,
chains, cell count, loop slack, scan shift) and the comparison's fault run
passed on the result.
