Bromo-PEC integration notes
===========================

The data chip carries 16 copies of Bromo-PEC, one for each column group of
the beam array. Each copy is a hard block built flat from the RTL and
handed over as the views below. These notes give what the chip must provide
and what it may rely on.

Views
-----

``make handoff`` builds the block from a clean checkout and collects the
views of each speed grade into a folder of its own, ``build/handoff/1000``
for the 1.0 GHz block and ``build/handoff/1100`` for the 1.1 GHz grade
(see Speed grades), each with a manifest (``manifest.tsv``) that gives each
file's grade, content, corner, the commit it was built from and its
sha256.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``bromo_pec.odb``, ``bromo_pec.def``
     - Routed database and DEF after fill
     - The flow's last stage
   * - ``bromo_pec.gds``
     - Layout with the kit's cells merged
     - The routed DEF streamed by KLayout. The fakeram macros are empty
       cells, since the kit ships no layout for them
   * - ``bromo_pec.lef``
     - Abstract
     - Written from the routed database. Every layer up to M7 is blocked
       over the die except the reserved M7 tracks, M8 and M9 are blocked
       over the die, and the supply pins keep only their M9 shapes
   * - ``bromo_pec_SS.lib``, ``bromo_pec_FF.lib``
     - Timing models, func mode
     - Each corner written in a session of its own with the SPEF, from the
       func constraints without driving cells. The clock-to-output arcs are
       then derated 5% early and late, as the setup and hold arcs already
       are
   * - ``bromo_pec.v``, ``bromo_pec.spef``
     - Routed netlist and parasitics
     - Netlist without tap and fill cells; one RC set serves every corner
   * - ``bromo_pec_func.sdc``, ``bromo_pec_shift.sdc``
     - Constraints of each mode
     - Written for the routed block, each port delay against the register
       clock pin that the block's budgets name
   * - ``bromo_pec_scan_chains.txt``
     - Scan chain order
     - Written when the chains are stitched: chain, clock and flip-flop
       instance, from scan input to scan output
   * - ``bromo_pec_spares.csv``
     - Spare cell inventory
     - Written from the routed database: each spare's instance, cell,
       function, centre in um, region and, for a flip-flop, its clock

Placement
---------

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Orientation
     - R0 only
     - The views and their checks are for R0. A mirrored copy puts the
       reserved M7 tracks (MY) or the pin tracks (MX) off the grids below
   * - Origin in x
     - A multiple of 0.192 um
     - Three M7 tracks of 0.064 um, so that the reserved tracks of every
       copy fall on the chip's reserved tracks, and four M5 tracks
   * - Origin in y
     - A multiple of 0.270 um, best of 8.640 um
     - The row height. A multiple of 8.640 um also puts the M4 and M6 pins
       of the west and east edges on the chip's M4 (0.048 um) and M6
       (0.064 um) tracks
   * - Abutment
     - Allowed on every side
     - Every shape lies inside the die (214.272 by 142.020 um), in the GDS
       and in the abstract, whose SIZE is the die

Every third M7 track, counted from the first track at the block's west edge
(x = 0.016 um), is reserved for the chip's band-data bus and carries no
block wiring. The tracks are those of the kit's own grid (offset 0.016 um,
pitch 0.064 um), which the chip must use too.

The core's rows stop one row short of the south and north edges, so no
rail or cell of the block reaches its boundary. The M5 supply straps, 0.12
um wide every 1.35 um with VDD and VSS alternating, end exactly on the
south and north edges, so that the SRAMs' lowest rails stay joined. A copy
abutted above or below at the same x meets them strap to strap on the same
nets. Any other neighbour must keep its M5 shapes the layer's spacing from
those edges.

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

Every build keeps the pins of release 1.2, which the floorplan reads from
the flow's pin file, so every speed grade has the same pins. The pin placer
of that release put each west or east pin on whichever of M4 and M6 had a
free track at its position, so both layers occur on those edges.

Clocks
------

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
block timed with its SPEF). The table below is the 1.0 GHz block's; the 1.1 GHz
grade's is under Speed grades.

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
     - 196.53
     - 240.97
     - 243.93
     - 225.14
     - 262.71
   * - ``clk``
     - FF
     - 119.56
     - 151.96
     - 145.7
     - 134.72
     - 156.67
   * - ``hclk``
     - SS
     - 51.79
     - 56.8
     - 64.76
     - 59.2
     - 70.33
   * - ``hclk``
     - FF
     - 33.49
     - 37.38
     - 40.36
     - 37.04
     - 43.67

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
  (``set_max_delay 1000 -ignore_clock_latency`` from the pin, 909 in the
  1.1 GHz grade, with ``set_false_path -hold``). The views can't carry a bound without clock
  latency, so they don't check it.
* ``hresetn`` keeps the same bound from the pin, with its hold check, so
  that its rise on an ``hclk`` edge reaches the block's registers before
  the next edge; the views don't check its setup either.

Timed this way, the views give the slack of the routed block within 6 ps
at every port group, at SS and FF and in both modes (``make
check-liberty``; the tolerance is derived in
*Bromo-PEC implementation plan*, section Timing budgets), but one: the
input setup of ``s_axis`` at SS, which the view asks 7.1 ps later than the
block in the 1.0 GHz block, 6.4 ps in the derivative and 7.8 ps on the ECO
level (run r41), so the chip reads it pessimistic there. The block's own
output slacks include a clock reconvergence credit between the launching
register and the register that names the budget edge, up to 19.0 ps,
which a virtual clock can't receive. The chip reading the views is
therefore pessimistic at the outputs by that credit.

Port budgets
------------

Every input is assumed to be driven by BUFx4_ASAP7_75t_L. The budgets count
from the mean arrival of the port's clock at the block's registers (see
Clocks), and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Signals
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
     - Load (fF)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - ``clk``
     - 0.4
     -
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 0.4
     - 4
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     -
     - 0.5
     - 10
   * - ``m_axis_tready``
     - ``clk``
     - 0.5
     -
     -
   * - AHB inputs
     - ``hclk``
     - 0.9
     -
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``hclk``
     -
     - 1.0
     - 10
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, shift mode
     - ``clk`` at 10 ns
     - 2.0
     - 2.0
     - 10
   * - ``scan_in[8]``, ``scan_out[8]``, shift mode
     - ``hclk`` at 10 ns
     - 2.0
     - 2.0
     - 10
   * - ``rst_n``, ``hresetn``
     - none
     - Bound of 1.0 ns from the pin, without clock latency
     -
     -

In func mode ``scan_en`` must be 0. The block's func constraints also time
the scan ports at 0.2 ns on ``clk`` and 0.4 ns on ``hclk``, only so that the
flow repairs the shift paths, and these are no budgets for the chip.

Resets
------

``rst_n`` resets the compute side and ``hresetn`` the fabric side, and
either may be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Rule
     - Minimum pulse
   * - ``rst_n``
     - Asynchronous at the pin, may fall and rise at any time. The chip
       keeps the bound above in its own constraints (1.0 ns, or 0.909 ns
       in the 1.1 GHz grade).
     - 3 ``clk`` periods always act. A shorter pulse acts in full or not
       at all
   * - ``hresetn``
     - Asynchronous at the pin, may fall at any time. Rises on an ``hclk``
       edge and at the pin within 0.9 ns of it, then stays high for at
       least three ``hclk`` cycles. The chip keeps the bound above in its own constraints, so
       that the rise reaches the block's registers before the next ``hclk``
       edge.
     - 5 ``hclk`` periods. A shorter pulse acts in full or not at all,
       possibly after it has risen

The times for which the register interface refuses or delays accesses
around either reset are given in *Bromo-PEC interface*, section Resets.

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

VDD and VSS are fed from above on M9. The supply pins are the block's M9
straps, 1.6 um wide on a 5.4 um pitch for each rail, running the full
height of the die. The abstract blocks M8 and M9 over the die, so the chip
joins the block only on these straps, and its own M9 over the block must
lie on them.

The block's drop analysis models the chip's bump pads as 16 um squares on a
50 um pitch for each rail, with a source point every 2 um along the M9
straps under each pad. The chip's grid must feed the block at least that
densely. The limit of 3% of the supply (21 mV at 0.7 V) covers the whole
path from the bump, so the chip grid's share on each rail is what remains
of 3% after the block's own drop. The block's drop is taken at its power while density
streams at the full rate, 86.6 mW at the typical corner (run r41).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's static drop (r41)
     - Chip grid's share
   * - VDD
     - 1.89% (13.2 mV)
     - 1.11% (7.8 mV)
   * - VSS
     - 1.07% (7.5 mV)
     - 1.93% (13.5 mV)

The worst point of both rails is at the coarse row store in the south-west
corner. The logic's part of that power is a low bound, because the
testbench's density toggles far less than random density would
(*Bromo-PEC implementation plan*, section Power on the stream). The
SRAMs' 66.8 mW are taken at fixed figures that do not follow the data.

Scan
----

Nine chains run from ``scan_in[n]`` to ``scan_out[n]``. With ``scan_en`` =
1 both clocks shift at 10 ns, and every clock gate passes its clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 7
     - ``clk``
     - 1,521 or 1,522
   * - 8
     - ``hclk``
     - 125

Each chain stays on one clock, so it needs no lockup latch. The chains
invert at every stage, and an inverter before each odd-length chain's
output makes every chain pass its data through uninverted. The order file
of the views gives each chain from input to output. The chains are
stitched by location after placement and ordered again once the clock tree
is built, so that neighbours in a chain share their clock gate and leaf
clock buffer wherever they can. Their order changes with every layout.

Metal-only fixes
----------------

The block carries 1,067 spare cells, so a fix found after the base layers
are made can be made in metal alone. Gate groups of eleven cells
(``INVx2``, ``BUFx4f``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AO22x1``,
``AOI21x1``, ``OAI21x1``, a hold buffer and both ties) stand on a grid of
about 18 um, flip-flop groups of two ``SDFHx1`` and two hold buffers on
every other tile of every other row, and four ``SDFHx1`` on ``hclk`` at the
register block. No standard cell is more than 18.0 um from a spare gate or
38.7 um from a spare flip-flop (run r41). The spare flip-flops are sinks of
the clock trees and stand in the scan chains, so a used one changes
neither. The inventory in the views gives every spare with its place.

A fix changes M1 to M6 and V1 to V5 at most, so the chip orders new masks
for those layers alone. V6, M7, V7, M8, V8 and M9 stay as built: the
reserved M7 tracks stay free, and the grid's vias and the M8 and M9 mesh
keep the drop under Power. The drill of run r21 fixed a seeded bug in the
reset hold counter of release 1.2's layout with one spare flip-flop and
nine spare gates. The
metal-only change took 3 minutes and its whole sign-off 62 more, so a fix
took 65 minutes from the buggy block's routed database to a signed-off
fix, on a shared machine. Deriving the change list is not counted. The
fixed block keeps the pins, the outline, the clock tree and the chain
order, and comes with a new GDS, DEF, netlist, SPEF and Liberty views.
Its LEF abstract is unchanged. One fixed block serves all 16 copies.

To have a fix made, the chip team gives the failing behaviour and the
corrected RTL. It receives the change file that lists each spare used,
the views of the fixed block and its sign-off, in which the fix is
compared with the corrected RTL and with the layout before it.

These need base layers, and a metal-only fix cannot make them:

- a new clock gate, a change to a clock tree, or a new crossing or
  synchronizer, whose stages must be placed together
- a change to a port, a pin, a macro or a memory's size
- more logic in one place than the spares within reach hold, or a cell
  stronger than the spares (``x1`` and ``x2`` gates and ``BUFx4f``)
- a change inside the diffusion loop that costs more than the loop's
  slack (102.0 ps at least, run r41)
- a fix that would take a pin off a net that reaches it over M7

Speed grades
------------

The block comes in two speed grades with the same function, ports, pins,
outline, power grid, M7 reservation, spare groups and scan chains: the
1.0 GHz block, with ``clk`` at 1,000 ps, and the 1.1 GHz grade, with
``clk`` at 909 ps. ``hclk`` is 2.0 ns in both. Each grade is synthesized at
its own period and has its own netlist, layout and views, built from the
same RTL. The chip picks one grade for all 16 copies and takes that grade's
netlist and views alone, from ``build/handoff/1000`` or
``build/handoff/1100``; each manifest names its grade and commit.

The grade's abstract equals the 1.0 GHz block's in size, pins and
obstructions (``make check-grade-lef GRADE=1100``), and the grade's
sign-off compares its ports, pin shapes, pin order and outline with the
1.0 GHz block's routed layout of the same commit, so the grade drops into
the same chip floorplan. What differs for the chip:

- the ``clk`` period, and the bound on ``rst_n`` and on the crossings,
  909 ps in place of 1,000 ps, which the chip keeps in its own
  constraints as under Clocks;
- the clock insertion and budget edges in the table below;
- the windows in which a register access after ``rst_n`` is refused
  (*Bromo-PEC interface*, section Resets);
- power, leakage and the static drop, and so the chip grid's share of the
  drop (below);
- the cells of the netlist, so the spare inventory and a metal-only change
  file belong to one grade.

.. list-table::
   :header-rows: 1

   * - Clock, 1.1 GHz, clk 909 ps
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Budget edge, early (ps)
     - Budget edge, late (ps)
   * - ``clk``
     - SS
     - 186.32
     - 221.07
     - 225.38
     - 205.7
     - 245.05
   * - ``clk``
     - FF
     - 114.2
     - 140.58
     - 134.69
     - 123.87
     - 145.5
   * - ``hclk``
     - SS
     - 45.75
     - 50.86
     - 60.7
     - 55.06
     - 66.34
   * - ``hclk``
     - FF
     - 29.03
     - 32.52
     - 36.62
     - 33.51
     - 39.73

Power and the drop of each grade, on the stream window at TT, from the
sign-off runs of run r41:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - 1.1 GHz grade
   * - Power
     - 86.6 mW
     - 95.5 mW
   * - of which SRAMs (fixed figures)
     - 66.8 mW
     - 73.4 mW
   * - Clock and leakage
     - 5.15 and 1.04 mW
     - 5.68 and 1.08 mW
   * - Block's static drop, VDD and VSS
     - 1.89% and 1.07%
     - 2.07% and 1.18%
   * - Chip grid's share, VDD and VSS
     - 1.11% (7.8 mV) and 1.93% (13.5 mV)
     - 0.93% (6.5 mV) and 1.82% (12.7 mV)

The grade's chip grid must therefore hold its own drop to 0.93% on VDD.
No strengthening of the block's grid below M8 was taken: denser or wider
M5 and M6 straps take signal tracks, more M6 to M8 stacks take reserved
M7 tracks, and the M1 and M2 rails follow the rows (*Bromo-PEC
implementation plan*, section The 1.1 GHz grade).

The diffusion loop sets how far the compute clock can go. In the grade's
layout every lane's worst loop path at SS holds 18 to 20 cells, of which 7
to 15 are SLVT, with 609 to 664 ps in cells, under 7 ps in wires and 71
to 108 ps of clock-to-output (run r41, on the flow's extraction). The
worst, lane 1 at 80.4 ps of slack, keeps the 45 ps margin down to a period
of 873.6 ps, about 1.14 GHz, if the clock tree and the uncertainty stay as
they are; the rest of the block keeps 66.8 ps at 909 ps in sign-off, so it
would reach about 887 ps with the same margin. The next steps for the loop would be SLVT on its remaining LVT
full adders, a faster adder for the carried-error sum, and a shared clock
leaf for each lane's loop registers and its neighbour's, which would win
back the clock OCV that the neighbour path pays (19 ps in release 1.2's
lane 1 at 909 ps).

The compact derivative
----------------------

The compact derivative is the 1.0 GHz block in a smaller outline, for a
chip that places its 16 copies in a denser array. It has the same
synthesized netlist, constraints, function, clocks, port budgets, modes,
layers, M7 reservation, power grid pitches and SRAMs, and the same ports
on the same edges in the same order along each edge. It is not a drop-in
for the 1.0 GHz block's chip floorplan: its outline and pin positions are
its own. Its views are in ``build/handoff/compact``, and the manifest names
the derivative and the commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - Compact derivative
   * - Die
     - 214.272 x 142.020 um
     - 193.536 x 129.870 um
   * - Area
     - 30,430.9 um2
     - 25,134.5 um2
   * - 16 copies
     - 0.487 mm2
     - 0.402 mm2 (84,742 um2 less)
   * - Reserved M7 tracks
     - 1,116 of 3,348
     - 1,008 of 3,024

The width is 1,008 periods of 0.192 um, so the reserved M7 tracks keep
their phase from the die's west edge, and abutted copies placed on a
0.192 um grid in x line them up as the 1.0 GHz block's do.

The west pins keep the 1.0 GHz block's heights, since the SRAM column
below them is as tall as before, and the east pins keep theirs above the
edge-error memory. The north pins keep their order on the narrower edge.
The floorplan reads every pin from the derivative's own pin file
(``flow/bromo_pec-compact.pins``), and sign-off compares the ports and
their order along each edge with the 1.0 GHz block's routed layout of the
same commit. Each bus below spans the centres of its pins along the edge,
from the south or west end (table generated from the pin file by
``scripts/pin_table.py``):

.. list-table::
   :header-rows: 1

   * - Port, compact derivative
     - Bits
     - Edge
     - Layers
     - From (um)
     - To (um)
   * - ``s_axis_tlast``
     - 1
     - west
     - M4
     - 66.156
     - 66.156
   * - ``s_axis_tready``
     - 1
     - west
     - M4
     - 66.252
     - 66.252
   * - ``s_axis_tuser``
     - 3
     - west
     - M4, M6
     - 66.320
     - 66.444
   * - ``s_axis_tvalid``
     - 1
     - west
     - M6
     - 66.448
     - 66.448
   * - ``s_axis_tdata``
     - 64
     - west
     - M4
     - 66.540
     - 72.588
   * - ``scan_in``
     - 9
     - north
     - M5
     - 0.684
     - 1.836
   * - ``ahb_hwdata``
     - 32
     - north
     - M5
     - 1.932
     - 192.396
   * - ``clk``
     - 1
     - north
     - M5
     - 68.364
     - 68.364
   * - ``ahb_hrdata``
     - 32
     - north
     - M5
     - 80.460
     - 87.852
   * - ``scan_en``
     - 1
     - north
     - M5
     - 81.516
     - 81.516
   * - ``ahb_hsize``
     - 3
     - north
     - M5
     - 82.284
     - 84.588
   * - ``hresetn``
     - 1
     - north
     - M5
     - 82.860
     - 82.860
   * - ``ahb_haddr``
     - 16
     - north
     - M5
     - 82.956
     - 88.524
   * - ``ahb_hreadyout``
     - 1
     - north
     - M5
     - 83.148
     - 83.148
   * - ``ahb_hresp``
     - 1
     - north
     - M5
     - 83.628
     - 83.628
   * - ``ahb_htrans``
     - 2
     - north
     - M5
     - 84.876
     - 192.492
   * - ``ahb_hsel``
     - 1
     - north
     - M5
     - 84.972
     - 84.972
   * - ``ahb_hready``
     - 1
     - north
     - M5
     - 85.068
     - 85.068
   * - ``ahb_hwrite``
     - 1
     - north
     - M5
     - 85.740
     - 85.740
   * - ``irq``
     - 1
     - north
     - M5
     - 88.812
     - 88.812
   * - ``hclk``
     - 1
     - north
     - M5
     - 88.908
     - 88.908
   * - ``scan_out``
     - 9
     - north
     - M5
     - 115.980
     - 126.444
   * - ``rst_n``
     - 1
     - north
     - M5
     - 167.532
     - 167.532
   * - ``ahb_hprot``
     - 4
     - north
     - M5
     - 192.588
     - 192.876
   * - ``ahb_hburst``
     - 3
     - north
     - M5
     - 192.972
     - 193.164
   * - ``m_axis_tdata``
     - 32
     - east
     - M4
     - 52.044
     - 55.020
   * - ``m_axis_tlast``
     - 1
     - east
     - M4
     - 60.204
     - 60.204
   * - ``m_axis_tready``
     - 1
     - east
     - M4
     - 60.780
     - 60.780
   * - ``m_axis_tvalid``
     - 1
     - east
     - M4
     - 60.972
     - 60.972

The derivative's clock insertion and budget edges, taken from its views as
under Clocks:

.. list-table::
   :header-rows: 1

   * - Clock, compact derivative
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Budget edge, early (ps)
     - Budget edge, late (ps)
   * - ``clk``
     - SS
     - 181.19
     - 227.72
     - 232.63
     - 213.14
     - 252.13
   * - ``clk``
     - FF
     - 111.68
     - 140.59
     - 138.72
     - 126.23
     - 151.22
   * - ``hclk``
     - SS
     - 46.8
     - 51.98
     - 58.94
     - 53.36
     - 64.52
   * - ``hclk``
     - FF
     - 29.07
     - 32.81
     - 35.64
     - 32.64
     - 38.64

Power and the drop on the stream window at TT, from the sign-off runs of
run r41:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - Compact derivative
   * - Power
     - 86.6 mW
     - 86.4 mW
   * - of which SRAMs (fixed figures)
     - 66.8 mW
     - 66.8 mW
   * - Clock and leakage
     - 5.15 and 1.04 mW
     - 5.03 and 1.00 mW
   * - Block's static drop, VDD and VSS
     - 1.89% and 1.07%
     - 1.54% and 1.48%
   * - Chip grid's share, VDD and VSS
     - 1.11% (7.8 mV) and 1.93% (13.5 mV)
     - 1.46% (10.2 mV) and 1.52% (10.7 mV)

The bump model centres the pads on the die, so on the derivative each rail
has 12 pads and 288 source points on the M9 straps, and the pads stand
about 6 um further south relative to the SRAMs. The worst VDD point lies
at the coarse row store, as in the 1.0 GHz block, and the worst VSS point
at the edge-error memory. A chip that places the derivative must feed it from pads at these
places (``signoff/bromo_pec-compact_power.toml``) or take the drop again.

What differs from the 1.0 GHz block for the chip:

- the outline, the SRAM places and the pin positions above;
- the clock insertion and budget edges in the table above;
- power, the static drop and the chip grid's share;
- the cells after synthesis (hold, repair and clock tree buffers, and 718
  spare cells in columns down the SRAM channels and rows across the strip
  above them, in place of 1,067 on tiles), so the spare inventory and a
  metal-only change file belong to the derivative.

The netlist's synthesized cells, the constraints, the budgets, the
register windows after ``rst_n``, the scan chains' ports and lengths and
the interface are those of the 1.0 GHz block.

Functional ECO 1, the output signature
--------------------------------------

The level ``bromo_pec-eco1`` is the 1.0 GHz block with the output
signature of the interface's Output signature section. It lets the chip
find a data-path fault in the field (a stuck output bit, a bad SRAM word,
a broken lane) by comparing each block's signature after a test frame with
the one that software computes from the same frame. The change was made on
the 1.0 GHz block's routed database: every released cell keeps its place,
the pins, outline, abstract and everything from V6 up are the 1.0 GHz
block's, and the level drops into the same place in the chip floorplan.
Its views are in ``build/handoff/eco1``, and the manifest names the level,
the commit and the sha256 of the database that the change started from.

Reading the signature
~~~~~~~~~~~~~~~~~~~~~

Software clears S by writing ``OUT_SIGNATURE_LO`` while the output stream
is idle, sends the test frame without a frame seam, waits for
``FRAME_DONE`` and reads ``OUT_SIGNATURE_LO`` and ``OUT_SIGNATURE_HI``.
The expected value is computed from the model's output beats of the same
frame (the frame's bands and its closing band, 1,024 beats a band), each
32-bit beat folded into S from 0 as the interface states it. For example,
one band with density 0x80 in columns 0 to 15 of every row and 0
elsewhere, the reset kernel, and the gain 0x800 in those columns, gives
2,048 output beats and S = 0xD434ED8E. The signature test checks this
value on the block.

Clock, ECO 1
~~~~~~~~~~~~

The signature's 32 flip-flops hang on a new clock gate on the tree leaf
of the output register's gate. The new sinks and the wires around them
move the tree's arrivals by a few picoseconds, so the ECO level has a
clock table of its own for the chip's port constraints:

.. list-table::
   :header-rows: 1

   * - Clock, ECO 1
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Budget edge, early (ps)
     - Budget edge, late (ps)
   * - ``clk``
     - SS
     - 199.34
     - 242.84
     - 248.18
     - 229.88
     - 266.48
   * - ``clk``
     - FF
     - 122.04
     - 153.44
     - 148.33
     - 137.13
     - 159.52
   * - ``hclk``
     - SS
     - 51.79
     - 56.94
     - 64.88
     - 59.25
     - 70.5
   * - ``hclk``
     - FF
     - 33.5
     - 37.46
     - 40.42
     - 37.11
     - 43.73

What the change touched
~~~~~~~~~~~~~~~~~~~~~~~

The change added 404 cells (32 scan flip-flops, one clock gate, the
signature's and the read path's gates, 36 buffers where released nets
that cross the block on M7 give the new logic its inputs, and 34 buffers
from the repair of the new nets) and removed 14 gates of the released read
path. No released cell moved or changed its size. The new cells took free
sites, mostly beside the output register and along the read path to the
register block, and the fillers were placed again around them. About 930
nets were routed again on M2 to M6 with every other net held, among them
193 whose M2 wire lay over a new cell's pins (run r41).

For a chip that takes the ECO level in place of the 1.0 GHz block:

- The masks that change are the base layers (diffusion to contacts, for
  the new cells and the fill around them) and M1 to M6 with V1 to V5. V6,
  M7, V7, M8, V8 and M9 are those of the 1.0 GHz block, the reserved M7
  tracks among them.
- The LEF abstract equals the 1.0 GHz block's in size, pins and
  obstructions, and the pins are those of the pin file.
- The Liberty views keep every port group but one within 6 ps of the
  block (the input setup of ``s_axis`` at SS, 7.8 ps, run r41), and the
  clock table above replaces the 1.0 GHz block's for the chip's port
  constraints, because the new sinks and wires moved the tree's arrivals
  by up to 4.3 ps on the mean.
- The netlist and SPEF hold the new cells and nets, and the scan chain
  order gains the 32 signature flip-flops in chain 5, between
  ``m_axis_tdata[19]`` and ``m_axis_tdata[14]`` (1,554 flip-flops there,
  1,521 to 1,522 in the other ``clk`` chains).
- The spares are the 1.0 GHz block's, none used, and their inventory is
  the same.

Power and the drop on the stream window at TT, from the sign-off runs of
run r41:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - ECO 1
   * - Power
     - 86.6 mW
     - 87.0 mW
   * - Clock and leakage
     - 5.15 and 1.04 mW
     - 5.21 and 1.04 mW
   * - Block's static drop, VDD and VSS
     - 1.89% and 1.07%
     - 1.89% and 1.07%
   * - Chip grid's share, VDD and VSS
     - 1.11% (7.8 mV) and 1.93% (13.5 mV)
     - 1.11% (7.8 mV) and 1.93% (13.5 mV)

The signature's registers switch on every accepted beat, and the
workload's beats carry few toggles, so the figures are a low bound like
the block's.

Changes since release 1.6
-------------------------

The register block passes a compute-side access on only if ``hresetn`` is
high at the ``hclk`` edge after the one at which it takes the access's
address and write data. For the chip:

- The AHB master need no longer drive IDLE from the fall of ``hresetn``,
  and may change its write data at the fall; a pulse of the minimum or
  longer never has an access performed with what the bus carried after the
  fall. A pulse below the minimum gives no such guarantee.
- ``ahb_hreadyout`` rises through a gate from ``hclk`` registers in the
  cycle that ends a compute-side access with OKAY, and ``ahb_hrdata`` may
  change in the wait states of a compute-side access. The wait states are
  as in release 1.6: at most 13 for a register and 15 for a gain after
  another compute-side access in the 1.0 GHz block, 11 and 13 in the
  1.1 GHz grade.
- Every level is built anew from this register block (run r41): the
  netlists, SPEF, GDS, views and clock tables are new, and so are the
  power, drop and loop figures above. The scan chain on ``hclk`` holds 129
  flip-flops (125 before). These layouts are signed off by
  their record runs but not released, so ``make handoff`` gives them from
  a build of the current sources.

Changes since release 1.5
-------------------------

Release 1.6 synchronizes the fall of ``hresetn`` in the register block, so
every level is a new layout: the 1.0 GHz block, the 1.1 GHz grade, the
compact derivative and ``bromo_pec-eco1``, whose change was made again on
the new 1.0 GHz layout. Ports, pins, outlines, budgets and the interface's
registers are unchanged. For the chip:

- ``hresetn`` is asynchronous at the pin and keeps the 1.0 ns bound (0.909
  ns in the 1.1 GHz grade) in the chip's own constraints, like ``rst_n``;
  it must stay low for five ``hclk`` periods and high for three, and the
  AHB master must drive IDLE from its fall (see Resets).
- The netlists, SPEF, GDS and views of every level are new, and so are the
  clock tables, power, drop and chip grid shares above. The views keep
  every port group within 6 ps of the block.
- The scan chain on ``hclk`` holds 125 flip-flops (122 before).
- Spare inventories and metal-only change files belong to the new
  layouts; change files written for release 1.5's layouts do not apply.

Changes since release 1.4
-------------------------

Release 1.5 adds the level ``bromo_pec-eco1`` (see Functional ECO 1, the
output signature). For a chip that keeps the 1.0 GHz block, the 1.1 GHz
grade or the compact derivative, nothing in their layouts, views or
figures changes: the three routed DEFs are byte for byte release 1.4's.
The hand-off gains the folder ``build/handoff/eco1``.

Changes since release 1.3
-------------------------

Release 1.4 adds the compact derivative (see The compact derivative). For
a chip that keeps the 1.0 GHz block or the 1.1 GHz grade, nothing in their
layouts, views or figures changes: both routed DEFs are byte for byte
release 1.3's. The hand-off gains the folder ``build/handoff/compact``.

Changes since release 1.2
-------------------------

Release 1.3 adds the 1.1 GHz grade (see Speed grades). For a chip that
keeps the 1.0 GHz block, nothing in its layout, views or figures changes:
its routed DEF, GDS and views are byte for byte release 1.2's. These
change:

- The hand-off folder is ``build/handoff/1000`` (``build/handoff/1100``
  for the grade), and each manifest has a grade column.
- The floorplan reads the pins from a pin file made from release 1.2's
  routed DEF, so the routed database no longer holds the pin placer's
  constraints; ``bromo_pec.odb`` differs from release 1.2's by those
  alone.
- The interface states the register windows after ``rst_n`` for each
  grade and counts an access from the ``hclk`` edge that ends its address
  phase (*Bromo-PEC interface*, section Resets).

Changes since release 1.1
-------------------------

Release 1.2 adds the spare cells and changes no port, pin, outline,
budget or RTL. These change for the chip:

- The views include the spare inventory, and the chains hold the spare
  flip-flops (1,521 or 1,522 flip-flops on ``clk`` and 122 on ``hclk``).
- The clock insertion and budget edges in the table under Clocks moved
  with the tree, which has 640 buffers in place of 609.
- The block has 58,879 placed cells, 1,067 of them spares, and its setup
  slack at SS is +75.6 ps and hold at FF +9.1 ps (run r20). Power while
  density streams is 86.8 mW, and the drop is unchanged.

Changes since release 1.0
-------------------------

Release 1.1 changes no port, pin, outline, budget or RTL. These change for
the chip:

- The chain order file is new, since the chains are ordered on the clock
  tree. Chain lengths and ports are unchanged.
- The clock insertion and budget edges in the table under Clocks moved by
  at most 1.5 ps.
- The block has 1,051 hold buffers in place of 6,333 and 57,567 placed
  cells in place of 63,020, and its setup slack at SS is +67.6 ps in place
  of +28.3 ps (run r18). Hold at FF is +7.6 ps in place of +9.1 ps.
- The block's drop and the chip grid's share under Power are taken at the
  power while density streams (86.6 mW), no longer averaged over register
  loading (80.4 mW). The block's drop hardly moved, so the chip grid's
  share is 0.02 points lower on VDD and 0.01 on VSS.

What the views rest on
----------------------

- The fakeram macros have typical timing views only. Every path to and
  from them is timed at SS and FF with the typical view and a 10% derate,
  so their timing is an estimate. Their layout is empty in the GDS, so no
  design rule or layout check reaches inside them.
- The Liberty views hold the block's own 5% derate. The chip's derates must
  not reach the copies (see Clocks).
- Only R0 was checked. Flat timing of the chip with 16 copies, the chip's
  power grid above the block and electromigration (the kit gives no
  current limits) were not checked.
