Hold buffers recovered
======================

Release 1.0 placed 6,333 hold buffers among 63,020 cells, and its setup
slack at SS had fallen to +28.3 ps (run r13). Most of the buffers sat on
scan inputs: the chains were stitched by location before the clock tree
existed, so a flip-flop and the next one in its chain often hung on
different clock gates and leaf buffers, and the clock tree stage padded
the scan path between them (3,986 of the buffers came from that stage).
The cause is tabulated in *Bromo-PEC implementation plan*, section Timing
budgets.

Two changes were made to the flow (commits 1c17307 and 58c90fd):

- The chains are ordered again once the tree is built, grouped by the leaf
  buffer that clocks each flip-flop (``flow/scan_order.tcl``). The chain
  ports, their buffers, the chain count and the balance are kept.
- Setup is repaired to 40 ps on estimated wires in the clock tree and
  global route stages, instead of 0 ps. The post-route stage repairs setup
  only where it fails.

Each was judged on a trial build from the floorplan onward in a build
folder of its own (``make FLOW_DIR=...``, 8 threads), by the flow's own
extracted timing:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers at the tree stage
     - Hold buffers in all
     - Placed cells
     - Setup at SS (flow)
     - Worst loop (flow)
     - SLVT
   * - Release 1.0 (r13)
     - 3,986
     - 6,333
     - 63,020
     - +19.4 ps
     - 53.0 ps
     - 1.0%
   * - Chains ordered on the tree
     - 845
     - 1,948
     - 58,644
     - +44.3 ps
     - 44.3 ps
     - 0.8%
   * - and setup margin 25 ps
     - 836
     - 2,100
     - 58,791
     - +48.6 ps
     - 48.6 ps
     - 1.4%
   * - and setup margin 40 ps (this run)
     - 845
     - 2,089
     - 58,605
     - +61.6 ps
     - 73.4 ps
     - 2.8%
   * - and setup margin 55 ps
     - 860
     - 2,131
     - 58,707
     - +81.6 ps
     - 95.8 ps
     - 9.0%

Ordering the chains alone took three quarters of the hold buffers out and
gave back 25 ps of setup, but left one lane's loop at 44.3 ps, because
repair stopped at zero slack. A margin of 40 ps kept every loop above
70 ps at an SLVT share of 2.8%; 55 ps bought 20 ps more for 9% SLVT and
more leakage. Of the 2,089 buffers left, 845 come from the clock tree
stage, 1,237 from the global route stage and 7 from the post-route stage;
the global route stage's buffers sit mostly on functional D inputs fed by
an inverter from another register, whose hold falls under the margin once
the clock nets are estimated on their routes.

The main checkout then rebuilt the same layout (``make flow layout``, the
final DEF equal to the trial's) and ran sign-off with the record:

.. code-block:: text

   signoff run signoff/bromo_pec.toml --record --out build/signoff/r16
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9723.6 wire_length_um=3.7621e+05 power_mw=86.629 period_ns=1
            setup_slack_ns=0.067069 hold_slack_ns=0.009452 ...

Sign-off's worst setup path at SS now runs from
``u_coarse.g_lane[0].g_pass.pair_low_q[0]`` to
``u_coarse.g_lane[1].blend_low_q[25]`` (+67.1 ps) and holds no hold
buffer. ``make -k routed-checks fault-checks sim-4state cdc-stress
requant-test bench-checks`` passed, every own check failing on its spoiled
input, in 23 minutes beside the sign-off run; the integration notes'
clock table was first brought level with the new tree (the insertion and
budget edges moved by at most 1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Hold buffers (``make cell-count``)
     - 6,333
     - 2,089
   * - Placed cells
     - 63,020
     - 58,605
   * - Cell area
     - 9,952 um2
     - 9,724 um2
   * - Setup at SS, func / shift
     - +28.3 / +413.8 ps
     - +67.1 / +410.1 ps
   * - Hold at SS, func and shift
     - +15.2 ps
     - +24.7 ps
   * - Hold at FF, func and shift
     - +9.1 ps
     - +9.5 ps
   * - Worst loop slack, own script
     - 53.0 ps (lane 3)
     - 73.4 ps (lane 3)
   * - Power at TT, stream window
     - 86.6 mW (r15)
     - 86.6 mW
   * - Static drop, VDD / VSS
     - 1.88% / 1.07% (r15)
     - 1.88% / 1.07%
   * - Wire length
     - 359,012 um
     - 376,209 um
   * - Global route overflow
     - 2 tracks
     - 5 tracks
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 1.0%
     - 2.8%

The wire length rose by 4.8%, because leaf groups overlap in space, so a
chain ordered by group runs further than one ordered by location alone.
Global route ends with 5 tracks of overflow, which detailed routing
resolves with no violation. The power did not move: the hold buffers drew
0.19 mW in release 1.0, and leakage rose by 0.01 mW with the SLVT cells.
