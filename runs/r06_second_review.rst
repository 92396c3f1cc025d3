Second review: register handshake, kernel commit and frame seams
================================================================

A second review of the plan gave five cases (R13 to R17 in the review
table). Three needed changes: the register handshake across one-sided
resets, a commit for kernels, and frame seams. The seam change grew the
logic, so the RTL was frozen again and the outline derived anew. This run
is the sign-off of the result: ``signoff run --record`` on commit d768378
at eight threads, after the flow had rebuilt every stage.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 1483 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Register handshake
------------------

The bench drives both resets at the ports, but its synchronizers settle in
a fixed number of cycles, so it never saw the orders that real
synchronizers give. A stress test with a simulation model of the
synchronizer wrapper that settles after two or three cycles at random,
random clock phase and short resets of either side failed every seed on
the register block of commit 5163020:

.. code-block:: text

   FAIL first_cycle: read COARSE_TAP_2 ... ERROR, first cycle after hresetn; hresetn low 3387.552 to 3389.552 ns
   FAIL error_write_no_effect: GAIN[894][2] read 0x11b ... came from #752 write ... ERROR, first cycle after hresetn
   FAIL okay_write_performed: write COARSE_TAP_3 0x004 OKAY after a 3.0 ns rst_n pulse, two later reads gave 0
   cdc: 0 passed, 8 failed

Each side now passes its own stretched reset to the other and holds its
end of the handshake idle until the values from before the reset have
drained. All eight seeds pass, and the fault target still fails on the old
block. ``hresetn`` no longer reaches the ``clk`` side, so its input budget
went back to 900 ps.

Frame seams
-----------

With three frames sent back to back, the workload measured 2616 cycles
between the first column beats of the last band of one frame and the first
band of the next, against the limit of 1071: a closing band of about 1040
cycles without input, a first band of 48 header beats, and three coarse
passes in turn before its first column. With seams the same workload
measures 1056 cycles at each seam and 1040 within a frame.

Outline
-------

The second header row and the three-result FIFO took the cells to 54.7% of
the earlier die, outside the floorplan check's 53% plus or minus 1. With
the outline derived from the new synthesis, the die is 214.272 by 142.020
um at 53.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r05 (236f054)
     - This run (d768378)
   * - Setup slack at SS, sign-off
     - +53.8 ps
     - +37.3 ps
   * - Hold slack at FF, sign-off
     - +2.5 ps
     - +5.6 ps
   * - Worst loop slack (lane), flow report
     - 51.1 ps (5)
     - 73.2 ps (4)
   * - ``band_cycles``
     - 1040, one frame
     - 1056, three frames joined by seams
   * - Cells, synthesized and placed
     - 51,799 and 57,947
     - 53,572 and 61,331
   * - Die
     - 209.088 x 140.400 um
     - 214.272 x 142.020 um
   * - Power, workload at TT
     - 79.7 mW
     - 80.1 mW
   * - Static IR drop, VDD and VSS
     - 1.85% and 1.63%
     - 1.84% and 1.03%
   * - Coverage, lines and branches
     - 99.1% and 97.7%
     - 99.2% and 97.8%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 15 of 20
   * - Clock insertion and port skew at SS, own script
     - 262 ps, 11.1 ps
     - 257 ps, 12.3 ps

The project's own checks passed on this layout (floorplan and scan
targets, clock report, loop slack, M7 reservation, SLVT share at 0.6%,
scan shift through all nine chains, the four-state reset run, the crossing
stress test), and each failed on its spoiled input.

Surviving mutants
-----------------

Seven mutants survive the bench, within the bars. They were judged by
reading the RTL, not proved:

- 18 and 105: the line-buffer and edge-error writes are not blocked during
  reset. Nothing written then is read, because the first band after a
  reset clears its carried rows and edge errors.
- 19: lane 3's closing tag stuck at 0. In a closing band lane 3 has zero
  density and zero errors above and to its left, so its level is 0 either
  way.
- 93: lane 2's third fine stage leaves reset valid. The forced advance
  after reset shifts it out before any band starts.
- 107: the condition that clears the seam tag when a closing band starts
  is inverted for that register. It differs only for a closing band after
  a one-band frame that was itself a seam band, whose lanes 1 to 7 then act
  as first lanes, which with zero density and zero errors also give 0.
- 91: an edge-error write not held back by a read in the same slot, as in
  run r04; undecided.
- 100: the fabric side's reset hold is two ``hclk`` cycles instead of
  three. The bench's synchronizers settle in a fixed time, so it cannot see
  this. The crossing stress test first passed with it too, because its
  synchronizer model varied the cycle count but added no path delay, while
  the third cycle covers the 1 ns path of the plan's derivation. The model
  now gives each crossing path a fixed random delay of up to 1 ns, and the
  stress test catches the mutant on 7 of 8 seeds ("ERROR outside every
  compute reset") while the design passes all 8. The sign-off bench still
  lets it survive.
