Functional ECO 1, the output signature
======================================

The output signature of the interface's Output signature section, made
on the 1.0 GHz block's routed database of the same checkout (DEF sha256
afaa9274..., release 1.4's) as the level ``bromo_pec-eco1``. The stage's
sources are those of commit 6059633; its sign-off record is in the same
commit's ``runs/signoff.csv``.

Change list
-----------

The patched RTL's synthesis (54,652 cells) was compared with the released
synthesis register by register by the equivalence checker. Two registers
differ (``u_regs.ahb_state_q[1]`` and ``u_regs.hresp_q``, the decode of the
two new addresses), 16 points rest on the new registers (the data inputs
of ``u_regs.rdata_c_q[15:0]``), and the 32 bits of the signature and its
clock gate are new. A comparison with the released layout's netlist
instead left 37 points undecided, and one comparison of the two syntheses
on a loaded machine left 38, so the derivation takes the two syntheses.
A fresh clone's comparison beside a release run later left points
undecided and named no differing register, so the list of the two is
committed (``eco/eco1/differing.txt``, written by
``scripts/eco_differing.py``), the change is derived from it, and ``make
eco1-differing`` checks it against a new comparison.

.. code-block:: text

   registers with another next state: 18
   new registers and clock gates: 33
   scan: 32 new flops in 1 segments
     chain 5: 32 flops between u_stream_out.m_axis_tdata[19]$_DFF_P_ and u_stream_out.m_axis_tdata[14]$_DFF_P_, 1554 flops now
   cells added: 474 ... cells removed: 17
   gates of the layout used by the change: 103
   gates that drive nothing and stay, on nets with wiring on the frozen layers: 19

Trials of the stage
-------------------

The stage first used the router's incremental session for placement and
routing. With M6 as the detailed router's top layer it routed 1,285 nets
anew that had wire on M7 (M7 -19,684 um, V6 -5,104 cuts); with M7 as the
top layer the new routes took M7 (+852 um) and V6 (+552 cuts). The stage
now routes the changed nets in passes of its own with every other net
held, as the metal-only stage does.

Nine changed nets then still changed on V6 and M7. Three lost M7 jumpers
on branches to the gates that the change swept, and six gained a V6 via
where the router tapped their M7 wire for a new pin. A gate whose nets
hold M7 wire now stays in place, and each released net with M7 wire that
gains pins (46) drives them through a buffer placed beside its driver.
Eleven design rule violations then remained at one spot of the register
block (95.7, 97.4 um, end-of-line spacing on M2 between new and held
nets); the held nets within 2 um of a remaining violation are routed
again with the change, which cleared them.

.. code-block:: text

   route round 1: 1092 nets routed, 46 of them with wire on V6, M7, V7, M8, V8, M9 (46 given their start wire back)
   layer   changed nets: shapes added, removed, wire added (um)   unchanged nets: shapes differing
   M6         585     76   +5693.18        0
   M7           0      0      +0.00        0
   shapes changed on M7 M8 M9 V6 V7 V8: 0
   pass: only the changed nets differ, and none on the frozen layers

Sign-off, first full run
------------------------

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 87 pins over; worst eco1__075756_/B3 0.3765 ns (at most 0.32)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
   ERROR equiv        5 of 6 items passed
           error registers: 21 of 12301 registers' next states are undecided: u_fine.g_lane[4].centre_product_q[10], ...
   SIGNOFF FAIL bromo_pec-eco1 (not signed off): 27 passed; failed: equiv, electrical, record

The project's clock report failed too: the new clock gate (ICGx2, the
wrapper's cell) drove its 32 flip-flops with a 90.3 ps edge at TT against
60 ps. The fixes, each in the stage:

- the new clock gate takes the cell that the tree gave the output
  register's gate (ICGx8DC): slowest edge 44.1 ps;
- the new nets and those that gained pins are repaired with every released
  cell and net kept from the repair (39 buffers): no pin over the slew
  limit;
- new pins that the netlist update had joined to an input port's net move
  to the port's input buffer (13 pins): every port meets a buffer.

The 21 undecided registers are lane 4's centre product, a multiplier that
the ECO's synthesis builds in another structure than the released layout
keeps. Three times the time-outs left the same 21. The equivalence checker
proves the ECO's routed netlist equal to the patched RTL with the released
and the ECO's synthesis stages as hints (``make eco1-equivalence``, 5
minutes), and does not pass against the patched RTL with one polynomial
tap dropped (``make eco1-equivalence-fault``: no relation between the
registers, exit 2). The point stands in ``signoff/pending`` as a tool
item, so the level's verdict is SIGNOFF OPEN, not SIGNOFF PASS.

Record run
----------

``signoff run signoff/bromo_pec-eco1.toml --record`` on commit 6059633,
alone on the machine after an earlier attempt beside the grade's release
run was killed by the kernel for want of memory:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   OPEN  equiv        5 of 6 items passed, 2055 s
   SIGNOFF OPEN bromo_pec-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=485 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=1084

The worst hold at FF, 7.1 ps, is on a released path
(``u_fine.g_lane[1].sum_3_q[6]`` to ``u_coarse.g_lane[1].fine_sum_1_q[6]``),
which kept 9.1 ps or more before. The change's new wires and the nine
clock nets that it routed again (the leaf of the new clock gate and eight
whose M2 wire lay over new cells or beside a router violation) moved the
tree's arrivals, by 2.4 ps on the mean at SS, and the stage times only the
data paths through changed nets, so it did not see that end. The level
keeps the 6 ps that the block must keep.

The project's checks of the layout passed on the record's layout and
failed on each spoiled input (``make eco1-routed-checks``,
``eco1-layout-compare`` and its fault run, ``check-eco1-frozen`` and its
fault run, ``eco1-equivalence`` and its fault run): floorplan, M7
reservation (0 shapes in a reserved channel), SLVT share (6.2%), boundary,
scan shift through all nine chains, LEF against the pin file and against
the 1.0 GHz block's abstract (size, pins and obstructions equal), Liberty
views against the level's clock table (112 within 4 ps), chains (1,521 to
1,554, 2.1% apart), spares (18.3 and 33.9 um), clock reports (275.5 ps
routed, 22.2 ps port skew, 44.1 ps at TT), loop slack (93.4 ps worst,
lane 7).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block (r26, release 1.4)
     - ECO 1 (this run)
   * - Cells synthesized
     - 54,339
     - 54,652 (the patched RTL)
   * - Cells placed
     - 58,879
     - 59,357
   * - Added, removed, moved, resized
     - 
     - 485, 7, 0, 0
   * - Spares, hold buffers
     - 1,067, 1,070
     - 1,067 (none used), 1,070 (none added)
   * - SLVT share
     - 6.2%
     - 6.2%
   * - Setup at SS, hold at FF and SS (sign-off)
     - +75.6, +9.1, +19.2 ps
     - +73.1, +7.1, +19.2 ps
   * - Worst loop slack
     - 93.6 ps (lane 1)
     - 93.4 ps (lane 7)
   * - Clock insertion routed, port skew at SS
     - 271.6 ps, 10.4 ps
     - 275.5 ps, 22.2 ps (a signature flip-flop)
   * - ``clk`` chains
     - 1,521 to 1,522
     - 1,521 to 1,554
   * - Power, leakage
     - 86.8 mW, 1.03 mW
     - 87.1 mW, 1.03 mW
   * - Static drop, VDD and VSS
     - 1.88%, 1.07%
     - 1.88%, 1.07%
   * - Wire length
     - 377,961 um
     - 394,067 um
   * - Nets rerouted (sign-off)
     -
     - 1,084
   * - Masks changed
     -
     - base layers, M1 to M6, V1 to V5
   * - Router violations
     - 0
     - 0
   * - Time
     - full flow about 5 minutes to GDS and views
     - change 80 s, 111 s with GDS and views

What was not run: the ECO level was not rebuilt in a fresh clone in this
record, and the grade and the derivative do not take the change.
