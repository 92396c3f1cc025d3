Trial synthesis and lane count
==============================

The first synthesis of the full RTL at eight lanes (commit 261f96a, slow
corner, LVT, registers kept as written) gave these counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 51,814
   * - Registers
     - 10,752
   * - Area, macros included
     - 14,619 um2
   * - Worst slack, synthesis estimate
     - -88 ps

Synthesized unit by unit, the per-lane units came to about 5,600 cells a
lane (fine convolver 10,094, coarse unit 12,813, dose scaler 19,657 and
requantizer 2,141 for eight lanes, shared parts of the coarse unit
included) and the rest to about 7,000 cells.

Lane count
----------

The lane count was to be set within 6 to 10 to the value nearest 50,000
placed cells. Eight lanes place at 53,249 cells (run r02, taps left out).
Seven lanes would place at about 47,700 cells by the per-lane figure above,
which is nearer in count. Eight lanes are kept, because the coarse unit's
row schedule and the specified streams rest on a band of eight rows: a
band then spans exactly one coarse row, takes one new coarse row in its
header and one pair of coarse results, and the 64-bit input and 32-bit
output beats carry one column of eight rows. Seven lanes would need a
coarse unit that blends three coarse rows within a band and a header of
varying length, which is an architecture change that needs its own review.
The choice is listed as open in the README until that review decides it.

The synthesis estimate of -88 ps rests on fan-out wire loads before any
repair. Placement (run r02) meets the clock.
