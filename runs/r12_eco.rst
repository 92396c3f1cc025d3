Post-route repair and the block boundary
========================================

Before this run the routed block kept 3.2 ps of hold at FF in the flow's
report and 3.8 ps in sign-off (run r08), less than the 6 ps that flat
timing of the chip takes from a block's internal hold. The core also ran
to the die's south and north edges, so VSS rails, their via stacks and the
cells of the outer rows reached up to 63 nm past the die, and the router
warned 939 times of VSS wires outside the die.

The core now stops one row short of those edges, the M5 straps run out to
the die so that the SRAMs' lowest M4 rails stay joined, and a new stage
(``make eco``, ``flow/eco.tcl``) repairs the routed block on extracted
parasitics before fill. ``make layout THREADS=4`` rebuilt every stage from
synthesis for each of the two builds below.

Hold margin
-----------

The first build repaired hold to 8 ps (commit 53f724a). After detailed
route the flow read 6.1 ps at FF, and the stage brought it to 10.8 ps.
Sign-off gave 10.6 ps after the repair, but only 2.6 ps before it, on the
path from ``scan_in[0]`` to ``u_fine.g_lane[3].corner_product_q[17]``,
where the flow read 6.1 ps. The flow loads both corners in one session, so
its port delays count from one register chosen for both corners, and
sign-off chooses one for each corner. The allowance for the difference
between the flow and sign-off was therefore raised from 2 to 4 ps, and the
margin from 8 to 10 ps (*Bromo-PEC implementation plan*, section Timing
budgets). The second build uses 10 ps.

.. code-block:: text

   eco before, FF: setup WNS 297.1 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps, under the hold margin of 10 ps
   eco: 1790 cells added, 56 resized, 0 removed, 0 moved, 3689 nets to route again
   eco: 2 design rule markers after the route (PSM 0, Global route 2, DRC 0)
   eco after, FF: setup WNS 297.1 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps

The stage repaired hold at SS and FF on the extracted parasitics and found
no setup, slew, capacitance or fanout violation. It legalized the new and
resized cells with every other cell locked (no cell moved), destroyed the
wires of the 3,689 nets whose pins changed and routed them incrementally,
in 29 s. The router's checker found no violation. The two markers are the
global router's congestion markers of the incremental route. The repair
pads many ends that already meet the margin, so the 36 ends below it took
1,790 hold buffers (the repair's own messages are in ``tools/``) and FF
hold ended 2.4 ps above the margin.

Run again on its own result, the first version of the stage added another
1,480 buffers although no end missed the margin. Each repair now runs only
where its check misses. Run on the repaired database in a scratch folder,
the stage then reported ``0 cells added ... nothing to repair, the routed
database is passed on unchanged``, and its ``7_eco.odb`` was byte for byte
the input.

Results
-------

The figures are those of commit 99a68c6. The second build ran before the
stage learned to skip repairs whose check passes, and ``make layout`` with
that change rebuilt ``7_eco.odb`` byte for byte, so the later stages kept
their stamps. Sign-off figures come from ``signoff run signoff/bromo_pec.toml --only
timing,layout --out build/signoff/eco`` on the final database, and for the
database before the repair from a copy of the configuration in the build
folder with ``[files] def`` set to ``build/flow/7_detail_route.def`` and
``--only slack``. Loop slack is the project's script at SS on extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed route
     - After the post-route repair
   * - Setup at SS, flow
     - +19.7 ps
     - +19.6 ps (+19.3 ps after fill)
   * - Hold at SS, flow
     - +15.5 ps
     - +24.1 ps
   * - Setup at FF, flow
     - +297.1 ps
     - +297.1 ps
   * - Hold at FF, flow
     - +6.1 ps
     - +12.4 ps
   * - Setup at SS, sign-off
     - +28.3 ps
     - +28.3 ps
   * - Hold at SS, sign-off
     - +15.2 ps
     - +23.0 ps
   * - Setup at FF, sign-off
     - +300.9 ps
     - +301.5 ps
   * - Hold at FF, sign-off
     - +3.2 ps (``scan_in[0]``)
     - +11.6 ps
   * - Loop slack, lanes 0 to 7
     - 79.0, 128.0, 61.6, 53.1, 62.7, 64.1, 61.5, 76.4 ps
     - 78.9, 128.0, 61.4, 53.0, 62.6, 64.3, 61.3, 76.3 ps
   * - Placed cells
     - 62,987
     - 64,777 (1,790 added, 56 resized)
   * - Router design rule violations
     - 0
     - 0 after the incremental route
   * - SLVT share
     - not measured
     - 1.0%

Compared with run r08 (+48.0 ps of setup in sign-off, worst loop 44.2 ps),
setup at SS fell by about 20 ps while the worst loop gained (53.0 ps in
lane 3). The worst setup
path runs from the coarse unit's set index register
(``u_coarse.g_lane[1].set_2_q[1]``) into ``u_scale``, through a hold buffer
that the clock tree stage placed (40.6 ps). In the flow's timing after
detailed route, a build with the stages before routing at the old 5 ps
margin reached +21.3 ps, and a build with only the core inset, before the
M5 straps ran to the die's edges, +38.0 ps, so the loss does not come from
the hold margin alone. Its cause has not been isolated.

Hold buffers at the ends alone
------------------------------

The 1,790 buffers for 36 ends came from the repair command itself. Once it
starts, it estimates every net again from the global route and no longer
reads the extracted parasitics, and on those estimates 1,304 ends lay
under 10 ps, each of which got a buffer. From commit 9c0b380 the stage
finds the ends under the margin on the extracted parasitics at SS and FF
and puts one hold buffer (``HB1xp67``) at each end's own pin, a round at a
time until no end misses. An end whose setup slack is below 60 ps, or that
is a port, is left and named in the report. ``make layout THREADS=8``
then gave:

.. code-block:: text

   eco before, FF: setup WNS 297.1 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps, under the hold margin of 10 ps
   eco hold round 1: 33 ends under the margin, 33 hold buffers inserted
   eco: 33 cells added, 0 resized, 0 removed, 0 moved, 66 nets to route again
   eco: 2 markers after the route (PSM 0, Global route 2, DRC 0)
   eco after, SS: setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 15.5 ps, TNS 0.0 ps
   eco after, FF: setup WNS 297.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

One round sufficed, and the router's checker found no violation after the
incremental route of 66 nets. The routed block has 63,020 placed cells
(``make cell-count``, taps, fillers and macros left out), 1,757 fewer than
with the repair command, and hold at SS stays at 15.5 ps, where the padding
had raised it to 24.1 ps. The sign-off figures of this layout are those of
run r13.

The boundary check passed on the final GDS and abstract, with the GDS
bounding box and the LEF SIZE both at 214.272 by 142.020 um, and the
router gave no warning of wires outside the die. ``make -k routed-checks fault-checks``
passed, and every check failed on its spoiled input.

Not run here: the whole sign-off (DRC, LVS, the function and logic groups
and the record check), CI and a clean-checkout build. The record check will
differ from runs/signoff.csv in setup, hold and the placed cell count until
a new run is recorded.
