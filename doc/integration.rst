Bromo-PEC integration notes
===========================

The data chip carries 16 copies of Bromo-PEC, one for each column group of
the beam array. Each copy is a hard block built flat from the RTL, with the
views below. These notes give what the chip must provide and what it may
rely on.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Note
   * - GDS
     - ``gds``
     - The fakeram macros appear as empty cells, since the kit ships no
       layout for them
   * - LEF abstract
     - ``views``
     - Every layer up to M7 is blocked over the die except the reserved M7
       tracks, which stay open for the chip's band-data bus
   * - Liberty, SS and FF
     - ``views``
     - Each corner written in a session of its own, from an SDC without
       driving cells, and its clock-to-output arcs then derated 5% early
       and late as the setup and hold arcs already are
   * - Netlist, SPEF, SDC
     - ``views``
     - The routed netlist, its extracted parasitics and the functional
       constraints

Placement
---------

Copies must be placed on a 0.192 um grid in x. The die width is a multiple
of 0.192 um, three M7 tracks of 0.064 um, so the reserved tracks of abutted
copies then fall on one line. Every third M7 track, counted from the first
track at the block's west edge, is reserved for the chip's band-data bus and
carries no block wiring. The block is used unrotated; a mirrored copy keeps
the reservation only if its width stays a whole number of track periods,
which it does.

Pins
----

Density pins are on the west edge and dose pins on the east edge, on M4
and M6. AHB, interrupt, clock, reset and scan pins are on the north edge,
on M5. No signal pin is on M7, and the supply pins VDD and VSS are the M9
straps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Layers
   * - ``s_axis_*``
     - west
     - M4, M6
   * - ``m_axis_*``
     - east
     - M4, M6
   * - ``ahb_*``, ``irq``
     - north
     - M5
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - north
     - M5
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - north
     - M5

The pin placer puts each west or east pin on whichever of M4 and M6 has a
free track at its position, so both layers occur on those edges.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous. The Liberty views carry the clock
insertion of each tree, so the chip balances its own clock distribution to
the block's clock pins against them. The earliest and latest arrival at the
block's registers below are those of the views for an ideal edge at the
clock pin. The port budgets of the specification count from the mean
arrival at the registers. In the block's constraints this edge is the
clock pin of the register nearest the mean, whose early and late arrival
carry the 5% derate, and the budget edges below are those two arrivals.
The mean and the budget edges are given for a clock pin driven by
BUFx4_ASAP7_75t_L, the driver that the block's constraints assume (routed
block of the hand-off build, timed with its SPEF).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Budget edge, early (ps)
     - Budget edge, late (ps)
   * - ``clk``
     - SS
     - 182.02
     - 222.22
     - 222.81
     - 203.38
     - 242.24
   * - ``clk``
     - FF
     - 109.64
     - 136.73
     - 132.43
     - 122.10
     - 142.76
   * - ``hclk``
     - SS
     - 55.16
     - 59.72
     - 70.14
     - 64.41
     - 75.85
   * - ``hclk``
     - FF
     - 35.49
     - 38.74
     - 43.03
     - 39.72
     - 46.36

To time the ports of a copy against the views with the specification's
budgets, the chip must constrain them as follows:

* Each clock gets a virtual clock of the same period, with the early
  budget edge as its early source latency and the late edge as its late
  source latency (``set_clock_latency -source -early`` and ``-late``).
* The input and output delays of the specification are set against that
  virtual clock, with the uncertainty of the real clock.
* The derates of the chip must not reach the copy's arcs, because the
  views already carry the block's 5% derate in every setup, hold and
  clock-to-output arc (for example, a derate of 1.0, early and late, on
  each copy's instance).
* ``rst_n`` keeps the block's bound in the chip's own constraints
  (``set_max_delay 1000 -ignore_clock_latency`` from the pin, with
  ``set_false_path -hold``). The views can't carry a bound without clock
  latency, so they don't check it.

Timed this way, the views give the slack of the routed block within 4 ps
at every port group, at SS and FF and in both modes (``make
check-liberty`` on the hand-off build; the tolerance is derived in
*Bromo-PEC implementation plan*, section Timing budgets). The block's own
output slacks include a clock reconvergence credit between the launching
register and the register that names the budget edge, up to 24.6 ps at
SS, which a virtual clock can't receive. The chip reading the views is
therefore pessimistic at the outputs by that credit.

``rst_n`` is asynchronous at the pin and may fall and rise at any time,
and either reset may be applied alone. ``hresetn`` must be released on an
``hclk`` edge and must reach the pin within 900 ps of that edge, the
budget of the AHB inputs. The
minimum pulse width of each reset, and the times for which the register
interface refuses or delays accesses around it, are given in *Bromo-PEC
interface*, section Resets.

Rasterizer
----------

To keep one pixel a lane a cycle across frame boundaries, the rasterizer
must join frames that follow each other by a frame seam: it puts the next
frame's coarse row 0 into the header of each frame's last band and sets
``s_axis_tuser[1]`` on the beat that ends that band (*Bromo-PEC
interface*, section Input stream). A frame followed by idle input is
closed instead, which costs a closing band and about 300 cycles before the
next frame's first column. A source that holds ``s_axis_tuser[1]`` through
a one-band frame asks for a seam. A kernel committed between two frames
applies to the whole of the next frame, whether or not a seam joins them,
because a frame's last row is computed with the kernel of its own last
band.

Power
-----

VDD and VSS are fed from above on M9. The drop analysis models the chip's
bump pads as 16 um squares on a 50 um pitch for each rail, with source
points on the M9 straps under each pad. The chip's grid must feed the block
at least that densely. The block's own static drop adds to that of the
chip grid, so the chip grid's budget is the chip's total less the block's
measured drop (see the README).

Scan
----

Nine chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 7 on
``clk`` and chain 8 on ``hclk``. ``scan_en`` enables shifting and opens
every clock gate. The chains invert at every stage, and an inverter before
each odd-length chain's output makes every chain pass its data through
uninverted. ``build/flow/scan_chains.txt`` gives the order of each chain.
