First build of the 1.1 GHz grade
================================

The grade's synthesis at 909 ps through the unchanged flow, before the pin
file (commits 5d05bcd and f7eb95f, with the grade's planned start
utilization of 54%): a trial to judge the plan's fix at the cause. Pins
still came from the pin placer, so they followed the grade's netlist.

Synthesis at the grade's period and the higher effort gave 56,242 cells
(54,346 at 1,000 ps); the tool's own estimate called the clock missed by
103 ps with ideal clocks. The placed design started at 54.3% of the held
outline, which failed the floorplan check's 53% plan by 1.3 points and led
to the grade's own plan of 54%. The flow then ran to GDS and views in
about five minutes at 8 threads.

.. code-block:: text

   flow's own timing of the routed grade (extract stage)
   SS: setup WNS 55.2 ps, hold WNS 25.2 ps
   FF: setup WNS 196.2 ps, hold WNS 10.0 ps

   loop paths (scripts/loop_paths.tcl, flow's extraction)
   worst lane 6, 70.6 ps: 18 cells, 6 SLVT, 650.5 ps in cells, 3.5 ps in wires
   (release 1.2 at 909 ps: lane 1, 2.6 ps, 763 ps of logic with 15 full-adder arcs)

   placed cells 60,913: 1,405 hold buffers, 673 clock buffers, 1,067 spares
   SLVT 5,195 cells, 8.5%

Every class of the plan's table came above 45 ps in the flow's timing
(worst: the coarse interpolation, 55.2 ps). The sign-off command then ran
in full on this layout (``--out build/signoff/trial-1100``): setup
+60.7 ps at SS, hold +7.4 ps, 95.6 mW on the stream window, bench, gatesim,
power, drop, LVS and design rules passing, and two failures. ``frozen``
failed pins (187 changes) and pin order (93), since the placer had moved
the north pins with the netlist, which the pin file then fixed; ``record``
failed for want of a recorded row.

.. code-block:: text

   SIGNOFF FAIL bromo_pec-1100 (not signed off): 28 passed; failed: frozen, record
   fail pins: 187 changes: ahb_haddr[0] (was M5 93.6 141.936 93.624 142.02, is M5 96.96 141.936 96.984 142.02) ...
