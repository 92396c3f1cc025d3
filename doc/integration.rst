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
       driving cells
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

Every shape of the block lies inside the die, in the GDS and in the LEF
abstract, whose SIZE is the die (214.272 by 142.020 um), so copies and
neighbours may abut the block on every side. No rail, strap or cell of the
block crosses its boundary. The M5 supply straps, 0.12 um wide every
1.35 um with VDD and VSS alternating, end exactly on the south and north
edges. A copy abutted above or below at the same x meets them strap to strap on the
same nets. Any other neighbour must keep its M5 shapes the layer's spacing
from those edges.

Density pins are on the west edge and dose pins on the east edge, on M4
and M5. AHB, interrupt, clock, reset and scan pins are on the north edge,
on M5. No pin is on M7.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous. The Liberty views carry the clock
insertion of each tree, so the chip balances its own clock distribution to
the block's clock pins against them.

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
