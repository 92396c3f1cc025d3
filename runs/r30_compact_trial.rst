The compact derivative, first trial at placement and global route
==================================================================

The derivative's outline of 193.536 by 129.870 um was judged at placement
and global route before any routing, on the working tree that became
commit cce8362 with one difference: its flip-flop spare groups joined the
gate groups at 26 and 60 um in each SRAM channel and stood beside a clock
sink up to 8 um away. The netlist is the 1.0 GHz block's synthesis of the
same sources. The flow to global route took about two minutes at 8
threads.

.. code-block:: text

   make DERIVATIVE=compact floorplan-ir place placed-timing check-floorplan global-route
   outline: cells 9252.5 um2, SRAMs 7032.4 um2, die 193.536 x 129.870 um (frozen), aspect 1.490, utilization 65.1%
   pins: 226 ports placed from bromo_pec-compact.pins
   VDD worst drop 10.70 mV, 1.53%       VSS worst drop 13.10 mV, 1.87%      (floorplan drop check at 78%)
   spares: 51 gate groups, 4 more in the loop region, 19 flip-flop groups of 2 on clk, 4 flip-flops on hclk
   pass utilization/placed       66.5% of the core, at most 70%
   global route: after repair    worst slack max 37.08   worst slack min 10.02

The global placer's and global router's own lines of this run are in
``tools/log_excerpts.rst``.

The first floorplan drop check stopped because its trial placement took
the 1.0 GHz block's target density of 65%, below the 68.9% that the padded
cells need on the derivative's free core. The derivative's settings
therefore give 78% and a placed ceiling of 70% (*Bromo-PEC implementation
plan*, section The compact derivative).

Placed timing with ideal clocks kept +18.9 ps on ``clk``, and the loops
24.9 to 54.7 ps (the 1.0 GHz block's placed loops: 37.6 to 62.5 ps), which
the repair stages and SLVT have always lifted by 40 ps or more. The
tree's latest arrival was 264.6 ps. Global route used 24.4% of its supply
(20.5% in the 1.0 GHz block, the plan's estimate 23.6%), and its overflow
fell to one track. The layout picture showed the units in the planned
places: the coarse convolver in the strip, the fine convolver in the first
bank channel, the dose scaler around the last three banks, and the
requantizer and output buffer at the east end.

One miss came from the spares. The spare check on the placed design gave
18.0 um to a spare gate and 39.7 um to a spare flip-flop, 0.3 um under the
limit, from a scan output inverter at the foot of the channel between the
second and third gain banks (92.1, 0.8 um). The channel's flip-flop group
at 26 um had moved 7 um up to a clock sink, which left the channel's foot
34 um from it by the plan's map alone. The fix puts the flip-flop groups
at 9, 43 and 77 um of every channel and takes a sink within 5 um only,
24 groups in all: run r31 measured 33.1 um.
