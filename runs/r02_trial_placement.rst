Trial placement
===============

The flow through detailed placement ran on commit 261f96a at four threads,
with the floorplan computed from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 209.088 x 140.400 um, aspect 1.489
   * - Utilization
     - 53.0% at the floorplan, 54.1% placed
   * - Placed cells, taps left out
     - 53,249 (and 4,704 taps)
   * - Static drop at the floorplan, typical corner
     - VDD 1.43%, VSS 1.83% (138 mW estimated)
   * - Setup, slow corner, ideal clocks
     - WNS +24.8 ps, TNS 0
   * - Hold
     - +16.5 ps

The worst setup path is the crossing from ``hresetn`` into its ``clk``
synchronizer, which is bounded to 1 ns and starts 900 ps late, as the AHB
input budget says. Among the paths within ``clk``, the dose multiply of
lane 3 (``density_gain_q`` to ``dose_4_q``) is the longest at 914 ps.

Loop slack of each lane's diffusion register (``carry_error_q``):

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
     - 41.9
     - 45.4
     - 81.5
     - 70.0
     - 58.6
     - 72.1
     - 75.4
     - 40.3

The estimated logic power at the floorplan is about 91 mW at 0.1 input
activity, three times the plan's 30 mW, so the drop was checked with the
M5 straps at half the plan's pitch. It is within 3% on both rails.

Not checked in this run: clock tree, hold repair, routing and parasitics.
The floorplan check passed, and it fails on the spoiled copy in
``tests/cases``.
