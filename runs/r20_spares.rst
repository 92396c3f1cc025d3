Spare cells in the layout
=========================

The block gains the spare groups of the plan (section Spare cells and
metal-only changes), inserted after the first global placement and before
the chains are stitched (commits 43feaa2 to 7d920df, merged as b7048dd).
The layout has 1,067 spare cells of 113.6 um2: 87 gate groups of eleven
cells, 26 flip-flop groups of two ``SDFHx1`` and two hold buffers on
``clk``, and four ``SDFHx1`` on ``hclk`` near the register block.

A first build placed each flip-flop group beside its gate group. Five
leaf buffers of the compute tree then clocked spare flip-flops alone, the
tree grew from seven levels to eight, and the latest arrival after the
tree reached 302.7 ps against the 300 ps target. Each flip-flop group now
stands beside the clock gate or ungated register nearest its tile's
centre, so the tree hangs it on a leaf that it builds anyway, and the
tree is back to seven levels (295.8 ps after the tree, 271.6 ps routed).
That margin of 4.2 ps is thin: trial placements one row apart moved the
latest arrival by up to 20 ps.

.. code-block:: text

   signoff run signoff/bromo_pec.toml --record      (commit ddbb88d)
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9747 wire_length_um=3.7796e+05 power_mw=86.821 period_ns=1
            setup_slack_ns=0.075636 hold_slack_ns=0.009097 ...
   drop/VDD   1.879 % (at most 3), 13.2 mV at u_coarse.u_coarse_rows.u_macro
   drop/VSS   1.0694 % (at most 3), 7.49 mV at u_coarse.u_coarse_rows.u_macro

   make check-spares
   pass gate_reach/overall   18.3 um from rebuffer347 (fine) to the nearest spare gate, at most 20 um
   pass flop_reach/overall   33.9 um from u_fine.g_lane[0].history_q[2]$_DFF_P_ (stream_in) to the nearest spare flip-flop, at most 40 um

``make routed-checks check-spares`` passed on the layout. The fault runs of
the own checks, the simulations and the scan shift fault were not run on
this layout here; the clean rebuild of the release runs them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - Spare cells
     - 0
     - 1,067 (113.6 um2)
   * - Placed cells, spares included
     - 57,567
     - 58,879
   * - Hold buffers
     - 1,051
     - 1,070
   * - Clock tree buffers
     - 609
     - 640
   * - Setup at SS, func
     - +67.6 ps
     - +75.6 ps
   * - Hold at SS, func and shift
     - +22.3 ps
     - +19.2 ps
   * - Hold at FF, func and shift
     - +7.6 ps
     - +9.1 ps
   * - Worst loop slack, own script
     - 73.8 ps (lane 3)
     - 93.6 ps (lane 1)
   * - Power at TT, stream window
     - 86.6 mW
     - 86.8 mW
   * - Clock and leakage power at TT
     - 5.21 and 1.00 mW
     - 5.34 and 1.03 mW
   * - Static drop, VDD and VSS
     - 1.88% and 1.07%
     - 1.88% and 1.07%
   * - Wire length
     - 375,777 um
     - 377,961 um
   * - Global route overflow
     - 5 tracks
     - 1 track
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 2.9%
     - 6.2%
   * - Chains (flip-flops)
     - 1,514 to 1,515 and 118
     - 1,521 to 1,522 and 122

The spares cost 0.13 mW of clock power (the 56 spare flip-flops and 31
more clock buffers) and 25 uW of leakage at TT. Most of that leakage comes
from the SLVT share, which rose because the global route stage's repair
kept the 3,655 SLVT cells of the clock tree stage, where in r18 it returned
most of them to LVT. Setup and the loops gained from the same SLVT cells.
