Routed run
==========

The whole flow ran from synthesis to GDS and views on commit 1921ed1, at
eight threads, after the ``hresetn`` budget was set to 800 ps. On commit
261f96a with a 900 ps budget the same flow had missed setup by 5.4 ps on
the path from ``hresetn`` into its ``clk`` synchronizer:

.. code-block:: text

   fail setup/func/SS: -0.005359 ns (at least 0), hresetn to
   u_regs.u_hresetn_sync.stage_q[0]$_DFF_P_/D; 1 of 33036 endpoints miss

That path is bounded to 1 ns without clock latency, but its input delay
is counted from the mean ``hclk`` arrival, about 66 ps after the tree, so
900 ps of budget left nothing for the buffer, the inverter and the setup
time. The AHB system releases ``hresetn`` on an edge from a register of
its own, so 800 ps is a fair budget for the chip, and the integration
notes state it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - Detailed placement, ideal clocks
     - +24.8
     - +16.5
     - 53,242 cells
   * - Clock tree, after repair
     - +22.7
     - +5.3
     - 2,430 hold buffers
   * - Global route, after repair
     - +44.0
     - +7.0
     - overflow 1,894 tracks at first, 5 after rip-up, 0 edges short
   * - Detailed route, extracted
     - +49.3 (FF +121.4)
     - SS +15.6, FF +0.6
     - 0 violations
   * - Final
     - same
     - same
     - 57,947 cells, 0.6% SLVT, 55% utilization with fill

The loop slack of each lane, routed and extracted at SS:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Slack (ps)
     - 52.0
     - 65.7
     - 53.5
     - 56.4
     - 52.7
     - 51.1
     - 70.9
     - 54.2

The clock tree has a latest arrival of 262 ps at SS against 300, port
registers within 11.1 ps of the mean against 30, and a slowest clock edge
of 59.3 ps at SS. No M7 wire of the block lies in a reserved channel, in
the routed design or in the LEF abstract. The drop at the floorplan is
1.34% on VDD and 1.83% on VSS.

The sign-off command's timing and logic groups were then run alone on this
layout (``--only timing,structure,crossings``): structure, crossings,
parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc all passed. The whole run is recorded in r04.

The FF hold margin of 0.6 ps is thin; sign-off reads it as met.
