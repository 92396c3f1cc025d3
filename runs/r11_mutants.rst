Surviving mutants, delayed band start and requantizer clamps
============================================================

Runs r06 and r08 left seven mutants alive in the testbench, each judged
harmless by reading the RTL only. This run gives each of them a test or a
check, sees every check fail on a copy of the RTL in which its condition
arises, adds a bench run for a kernel commit made while a band start waits
behind the output (review row R25), and tests the requantizer at its own
ports over the whole Q4.8 range. The sign-off command's function group was
run on commit cf9bac4 (``signoff run signoff/bromo_pec.toml --only
function``), on a synthesis and layout that ``make layout`` rebuilt from
the same RTL.

.. code-block:: text

   PASS  design       14 of 14 items passed, 41 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  gatesim      22 of 22 items passed, 751 s

Survivors
---------

The draw is unchanged, and the same seven mutants survive the sign-off
bench. Six of them change a port only under a condition inside the block,
which the sign-off bench cannot watch because it also runs on the
netlists. Checks of these conditions are therefore bound into the RTL and
run with every bench run (``make bench-checks``). They are simulation
checks of the eleven runs, not proofs, and the general reason for each
stands in the specification. The seventh (101) is caught by the crossing
stress test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Mutant
     - Change
     - Rests on
     - Specification
   * - 19
     - Line-buffer write not blocked during the compute reset
       (``fine_convolver.sv:266``)
     - ``make bench-checks``: every line-buffer word read for use was
       written after the last reset
     - Resets
   * - 20
     - Lane 3's closing tag stuck at 0 (``stream_in.sv:614``)
     - ``make bench-checks``: a closing lane 3 has dose 0 and zero errors
       to its left and above, so its level is 0 either way
     - Output stream (the closing band has zero density)
   * - 91
     - Edge-error write not held back by a read in the same slot
       (``requantizer.sv:213``)
     - ``make bench-checks``: no edge-error read meets a pending write.
       ``make bench-checks-fault`` sees the check fail 1007 times on a
       requantizer whose reads fall in the write slots
     - Throughput and flow control (16 slots between bands)
   * - 93
     - Lane 2's third fine stage leaves reset valid
       (``fine_convolver.sv:212``)
     - ``make bench-checks``: no pixel reaches the requantizer in the first
       8 slots after a reset, every row's first pixel takes zero errors
       from the left and above left, and every interpolation window is the
       one that the lane above loaded for the same column
     - Resets, Throughput and flow control
   * - 101
     - Fabric reset hold of two ``hclk`` cycles instead of three
       (``regs.sv:79``)
     - Crossing stress test (``make cdc-stress``): a copy of ``regs.sv``
       with the hold value 3'b110 fails 7 of 8 seeds ("ERROR outside every
       compute reset"), the design passes 8 of 8
     - Resets
   * - 106
     - Edge-error write not blocked during the compute reset
       (``requantizer.sv:213``)
     - ``make bench-checks``: every edge-error word read for use was
       written after the last reset
     - Resets
   * - 108
     - Seam tag kept into the closing band after a one-band frame at a
       seam, and cleared at the end of every other band
       (``stream_in.sv:510``)
     - ``make bench-checks``: every column of a closing band is tagged
       closing and not first, lane 0 holds no error and level 0 after
       every empty slot, and every beat takes its closing mark from lane
       0's pixel of the same column
     - Output stream

Mutant 91 needs lane 0's first read of a band in the slot of the last
lane's pending write. The last lane's write of word ``w`` falls 17 slots
behind lane 0's column ``4w+3``, so within a band writes fall on lane 0's
columns ``4w`` and reads on ``4w+1``. The band sequencer counts 16
advancing slots after a band's last column before it takes the next
band's first, whatever the header, an early ``s_axis_tlast`` or the output
backpressure, so the last write of a band comes at least one slot before
the next band's first read. The checks measured that distance in every
run, early ``s_axis_tlast``, back-to-back bands and backpressure among
them, and it was never below 1 slot, the least that the gap allows.

Mutant 101 was run as a copy of ``regs.sv`` in the crossing stress test
built by hand into ``build/cdc/probe101``, because the fault target of the
stress test takes its register block from an old revision. The copy is not
committed.

Bound checks on spoiled copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bound check is now seen to fail once. ``make bench-checks-fault``
writes one copy of an RTL file for each check with
``tests/cases/checks_faults.tcl``, builds the bench with its checks around
that copy, runs the bench run that the script names and requires that
check's failure lines. It fails, naming the case, if a check stays silent.
A check's count is printed at the end of the run. Where the bench stops on
its own failure first, only the first five printed lines of each check are
counted.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 10 20

   * - Check
     - Mutants
     - Spoiled copy
     - Run
     - Seen
   * - ``read_meets_write``
     - 91
     - ``requantizer.sv`` reads the edge-error memory at columns ``4w``,
       the write slots
     - ``delayed_start``
     - 1007 failures
   * - ``line_unwritten``
     - 19
     - ``stream_in.sv`` never tags lane 0 as a frame's first band, so the
       first band after a reset reads carried rows written before it
     - ``resets``
     - 5 or more, bench fails
   * - ``edge_unwritten``
     - 106
     - ``dose_scaler.sv`` drops the first-band tag of lane 0, so the first
       band after a reset reads edge errors written before it
     - ``resets``
     - 5 or more, bench fails
   * - ``pixel_after_reset``
     - 93
     - ``fine_convolver.sv`` with lane 2's ``valid_3_q`` leaving reset set,
       which is mutant 93's own change
     - ``resets``
     - 5 failures, bench passes
   * - ``row_start_error``
     - 93
     - ``requantizer.sv`` keeps the carried error through empty slots
     - ``frame_end``
     - 5 or more, bench fails
   * - ``window_source``
     - 93
     - ``coarse_convolver.sv`` in which lane 2 skips the window load of
       column 0
     - ``frame_end``
     - 5 or more, bench fails
   * - ``closing_lane3``
     - 20
     - ``stream_in.sv`` gives the closing band density 128 in input row 2,
       which leaves in lane 3
     - ``frame_end``
     - 1536 failures, bench passes
   * - ``closing_first``
     - 108
     - ``stream_in.sv`` keeps the first-band tag in the closing band
     - ``frame_end``
     - 5 or more, bench fails
   * - ``lane0_empty``
     - 108
     - ``requantizer.sv`` runs the loop on empty slots too
     - ``frame_end``
     - 5 or more, bench fails
   * - ``beat_closing``
     - 108
     - ``stream_out.sv`` takes the closing mark one deskew stage early
     - ``frame_end``
     - 5 or more, bench fails

.. code-block:: text

   pixel_after_reset: pixel_after_reset failed 5 times in resets, as it must (also window_source)
   CHECK FAIL at 26.500 ns: pixel_after_reset: pixel at the requantizer 6 slots after reset
   closing_lane3: closing_lane3 failed 1536 times in frame_end, as it must
   CHECK FAIL at 84547.500 ns: closing_lane3: closing lane 3 at column 0: dose 153, errors 0 0 0

Mutant 93 leaves one pixel in lane 2's third fine stage after a reset. On
its way to the requantizer the only state that it leaves in the lane is
the interpolation window, which it loads if its stale column is a multiple
of 8, and in the requantizer its carried errors. The new check
``window_source`` requires every window load to copy the window that the
lane above loaded for the same column since the reset, so a window loaded
by a left-over pixel is never passed on. The requantizer's part is covered
by ``pixel_after_reset`` and ``row_start_error``. On mutant 93's own change
the bench passes ``resets``, while ``pixel_after_reset`` and
``window_source`` fail once for each of the five resets of the run.

Mutant 108 changes the seam tag only between a band's last column and the
next band's opening. It therefore changes lane 0's tags only in the
columns of a closing band, where ``closing_first`` shows that they come
out the same, and in empty slots. Lane 0's tags of an empty slot are used
in two places: the requantizer's lane 0, which ``lane0_empty`` shows to
hold no error and level 0 after every empty slot, and the closing mark of
a beat, which ``beat_closing`` shows to come from lane 0's pixel of the
same column. That list of places was found by reading the RTL. The checks
cover the places, but not the completeness of the list.

The condition of mutant 108 does arise in the bench. The checks count 365 empty slots between bands that carry a
seam tag (2 in ``workload``, 3 in ``seams`` and 360 in ``malformed``),
which the mutant clears, and two closing bands after a seam band (one each
in ``frame_end`` and ``malformed``), into which the mutant keeps it. A copy
of ``stream_in.sv`` with mutant 108's change passes the bench and every
check in ``resets``, ``frame_end``, ``seams``, ``workload`` and
``malformed``, as it should if the change reaches no port. The copy is not
committed.

With the new checks, ``make bench-checks`` passes all eleven runs on
a4f50b2 with no check failing, between 12,629 (``register_map``) and
196,112 (``workload``) checks held in a run. ``make bench-checks-fault``
passes, every check failing on its own copy. After a change of the checks
it rebuilds the bench ten times, and took about 7.5 minutes with three
builds at a time (``make -j3``), as ``ci-checks-fault`` now runs it. Only
about 2 minutes of that are the runs.

Delayed band start
------------------

The new run ``delayed_start`` ends band 1 at column 1 with an early
``s_axis_tlast`` and holds ``m_axis_tready`` low from the cycle in which
band 2's first beat is taken. At that moment 1010 of band 0's 1024 beats
had left, so band 2's start waits for the last 14. A commit is made in the
wait. ``KERNEL_COMMIT`` reads 1 and ``BAND_COUNT`` reads 2 during the wait,
and after the hold band 2 uses the new kernel. The scoreboard now dates
such a start by the last beat of the band two before it. With that rule
left out (``+ignore_start_wait``, ``make bench-fault``) the run fails on
259 checks, band 2's beats among them:

.. code-block:: text

   FAIL at 36177.457 ns: KERNEL_COMMIT read at 36149.185 ns: 00000000, expected      1
   FAIL at 36177.457 ns: epoch 0 frame 0 band 2 beat 0 at 33781.500 ns: expected 11112111 last 0, got 01101111 last 0

Requantizer clamps
------------------

``make requant-test`` drives the requantizer alone with seven bands of
doses (ramps, random doses over 0 to 4095, runs of 4095, whole rows of
4095 and of 0), two frame starts, a seam band and a closing band, with 30%
of the slots stalled. It checks every level at the ports and every loop
error against the model's ``requantize_row``. The fault run writes two
copies of the requantizer, one without the level clamp and one without the
error clamp, and each must fail.

.. code-block:: text

   57344 levels checked; doses above 2039: 37724, doses of 4095: 11910; level 15 with error 127: 14953
   57344 passed, 0 failed
   level_clamp: 42416 passed, 14928 failed, as it must
   error_clamp: 12358 passed, 44986 failed, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (b6a59f8)
     - This run (cf9bac4)
     - Fault runs (a4f50b2)
   * - Bench runs
     - 10
     - 11
     - 11
   * - Mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - Survivors with a test or a check
     - none
     - 6 of 7, 108 in part
     - 7 of 7
   * - Bound checks seen to fail on a spoiled copy
     - none
     - 1 of 7
     - 10 of 10
   * - Coverage, lines and branches
     - 99.2% and 97.9%
     - 99.2% and 97.9%
     - 99.2% and 97.9%
   * - Requantizer levels above 2039 checked
     - none
     - 37,724 doses, 14,953 at level 15 with error 127
     - not rerun
   * - Bench time in the simulator (``make sim``)
     -
     - 26.6 s for eleven runs, 0.9 s of them ``delayed_start``
     - not rerun

The bench time was measured on the shared machine with a load average of
about 2.5. No figure of the ten runs before this change was recorded in a
run, so the table gives none.

The sign-off command's function group was run again with the fault runs
(``signoff run signoff/bromo_pec.toml --only function --out
build/signoff/function3``) on commit 6a1bf98, whose RTL and bench are those
of cf9bac4. All five checks passed, with the same seven survivors.

.. code-block:: text

   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        15 of 15 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  gatesim      22 of 22 items passed, 894 s

What was not run: the layout checks and the rest of sign-off (this run
changes no RTL), and ``make ci`` as a whole. The bound checks are
simulation checks of the bench's runs, not equivalence proofs; no
equivalence proof was tried for any survivor. For mutants 93 and 108 the
places that the checks watch were found by reading the RTL, as stated
above.
