Runs
====

One row for each run that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates unless a column says otherwise.
Timing before the clock tree uses ideal clocks and wires estimated from
placement. The fakeram views are typical only, so every figure that
involves a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01_trial_synthesis`
     - 261f96a
     - Synthesis
     - -88
     - -11,844
     -
     -
     -
     - 51,814
     - 14,619
   * - :doc:`r02_trial_placement`
     - 261f96a
     - Detailed placement
     - +24.8
     - 0
     - +16.5
     - 0.0996 (global placement)
     -
     - 53,249
     - 15,895
   * - :doc:`r03_routed`
     - 1921ed1
     - GDS and views
     - +49.3
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 57,947
     - 16,155
   * - :doc:`r04_signoff`
     - 1921ed1
     - Sign-off, SIGNOFF PASS
     - +53.8
     - 0
     - +2.5
     - 0
     - 0
     - 57,947
     - 29,356 (die)
   * - :doc:`r05_clean_signoff`
     - 236f054
     - Clean rebuild and sign-off, SIGNOFF PASS
     - +53.8
     - 0
     - +2.5
     - 0
     - 0
     - 57,947
     - 29,356 (die)
   * - :doc:`r06_second_review`
     - d768378
     - Sign-off after the second review, SIGNOFF PASS
     - +37.3
     - 0
     - +5.6
     - 0
     - 0
     - 61,331
     - 30,431 (die)
   * - :doc:`r07_clean_signoff`
     - f9eb3c1
     - Clean rebuild and sign-off, SIGNOFF PASS
     - +37.3
     - 0
     - +5.6
     - 0
     - 0
     - 61,331
     - 30,431 (die)
   * - :doc:`r08_kernel_sets`
     - b6a59f8
     - Sign-off with three kernel sets, SIGNOFF PASS
     - +48.0
     - 0
     - +3.8
     - 0
     - 0
     - 61,277
     - 30,431 (die)
   * - :doc:`r09_clean_signoff`
     - d6429e5
     - Clean rebuild and sign-off, SIGNOFF PASS
     - +48.0
     - 0
     - +3.8
     - 0
     - 0
     - 61,277
     - 30,431 (die)
   * - :doc:`r11_mutants`
     - cf9bac4
     - Function group of sign-off (design, bench, coverage, mutants, gate
       simulation), PASS
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r12_eco`
     - 99a68c6
     - Post-route repair, sign-off timing and layout groups (SIGNOFF PARTIAL)
     - +28.3
     - 0
     - +11.6 (FF)
     - 1 track (global route)
     - 0
     - 64,777
     - 30,431 (die)
   * - :doc:`r13_closure`
     - e2a4cff
     - Sign-off after closure, SIGNOFF PASS
     - +28.3
     - 0
     - +9.1 (FF)
     - 2 tracks (global route)
     - 0
     - 63,020
     - 30,431 (die)
   * - :doc:`r14_release`
     - 8477311
     - Release 1.0: release bars, clean rebuild, sign-off and hand-off,
       SIGNOFF PASS
     - +28.3
     - 0
     - +9.1 (FF)
     - 2 tracks (global route)
     - 0
     - 63,020
     - 30,431 (die)
   * - :doc:`r16_hold_recovery`
     - 58c90fd
     - Chains ordered on the clock tree, setup margin 40 ps; sign-off,
       SIGNOFF PASS
     - +67.1
     - 0
     - +9.5 (FF)
     - 5 tracks (global route)
     - 0
     - 58,605
     - 30,431 (die)
   * - :doc:`r18_hold_missed_only`
     - f031d52
     - Hold repair at global route of missed ends only; sign-off, SIGNOFF
       PASS
     - +67.6
     - 0
     - +7.6 (FF)
     - 5 tracks (global route)
     - 0
     - 57,567
     - 30,431 (die)
   * - :doc:`r19_release`
     - 97fd819
     - Release 1.1: release bars, clean rebuild, sign-off and hand-off,
       SIGNOFF PASS
     - +67.6
     - 0
     - +7.6 (FF)
     - 5 tracks (global route)
     - 0
     - 57,567
     - 30,431 (die)
   * - :doc:`r20_spares`
     - ddbb88d
     - Spare cells in the layout; sign-off, SIGNOFF PASS
     - +75.6
     - 0
     - +9.1 (FF)
     - 1 track (global route)
     - 0
     - 58,879
     - 30,431 (die)
   * - :doc:`r21_drill`
     - c89213a
     - The drill: a seeded bug fixed in metal, sign-off of the fix as
       bromo_pec-drill, SIGNOFF PASS
     - +67.1
     - 0
     - +8.3 (FF)
     - not reported
     - 0
     - 59,205
     - 30,431 (die)
   * - :doc:`r22_release`
     - c89213a
     - Release 1.2: release bars, clean rebuild, sign-off and hand-off,
       SIGNOFF PASS
     - +75.6
     - 0
     - +9.1 (FF)
     - 1 track (global route)
     - 0
     - 58,879
     - 30,431 (die)
   * - :doc:`r23_grade_baseline`
     - 2b969fc
     - Release 1.2 timed at 909 ps under the 1.1 GHz grade's limits,
       sorted by class; sign-off's timing group, SIGNOFF FAIL (slack)
     - -15.4
     - -88.4
     - +9.1 (FF)
     - 1 track (global route)
     - 0
     - 58,879
     - 30,431 (die)
   * - :doc:`r24_grade_trial`
     - f7eb95f
     - First build of the 1.1 GHz grade, pins still placed; sign-off
       SIGNOFF FAIL (frozen pins, record)
     - +60.7
     - 0
     - +7.4 (FF)
     - not reported
     - 0
     - 60,913
     - 30,431 (die)
   * - :doc:`r25_grade_pins`
     - 03fe276
     - The grade with the pin file; sign-off SIGNOFF FAIL (record only);
       spare flip-flop reach missed
     - +76.8
     - 0
     - +8.2 (FF)
     - not reported
     - 0
     - 60,744
     - 30,431 (die)
   * - :doc:`r26_base_unchanged`
     - 03fe276
     - The 1.0 GHz block after the grade's changes; SIGNOFF PASS, record
       20 of 20
     - +75.6
     - 0
     - +9.1 (FF)
     - 1 track (global route)
     - 0
     - 58,879
     - 30,431 (die)
   * - :doc:`r27_grade_record`
     - b4c6f88
     - The 1.1 GHz grade recorded, SIGNOFF PASS; the toy metal-only change
       on it
     - +68.8
     - 0
     - +8.1 (FF)
     - 2 tracks (global route)
     - 0
     - 60,585
     - 30,431 (die)

   * - :doc:`r28_release`
     - e52eed5
     - Release 1.3: release bars on both grades, clean rebuild, sign-off
       and hand-off of both, SIGNOFF PASS
     - +68.8 (grade), +75.6
     - 0
     - +8.1 (FF, grade), +9.1
     - 2 tracks, 1 track (global route)
     - 0
     - 60,585 (grade), 58,879
     - 30,431 (die)
   * - :doc:`r30_compact_trial`
     - cce8362 (working tree)
     - The compact derivative at placement and global route; spare
       flip-flop reach 39.7 um, fixed
     - +37.1 (global route)
     - 0
     - +10.0
     - 1 track (global route)
     -
     -
     - 25,135 (die)
   * - :doc:`r31_compact_routed`
     - 12f7ba1
     - The compact derivative routed, 29 sign-off checks passed, no
       record yet; the toy metal-only change on it
     - +58.6
     - 0
     - +8.8 (FF)
     - 2 tracks (global route)
     - 0
     - 58,226
     - 25,135 (die)
   * - :doc:`r32_compact_record`
     - 12f7ba1
     - The compact derivative recorded, SIGNOFF PASS
     - +58.6
     - 0
     - +8.8 (FF)
     - 2 tracks (global route)
     - 0
     - 58,226
     - 25,135 (die)
   * - :doc:`r33_release`
     - fe7a83c
     - Release 1.4: release bars on all three configurations, clean
       rebuild, sign-off and hand-off of all three, SIGNOFF PASS
     - +58.6 (derivative), +68.8 (grade), +75.6
     - 0
     - +8.8 (FF, derivative), +8.1 (grade), +9.1
     - 2, 2 and 1 tracks (global route)
     - 0
     - 58,226 (derivative), 60,585 (grade), 58,879
     - 25,135 (derivative), 30,431 (die)
   * - :doc:`r34_ci`
     - fe7a83c
     - CI of release 1.4, 17 passed, 0 failed in 904 s
     -
     -
     -
     -
     -
     -
     -

   * - :doc:`r35_eco1`
     - 6059633
     - Functional ECO 1 on the routed 1.0 GHz block, record; SIGNOFF OPEN
       (equivalence open as a tool item)
     - +73.1
     - 0
     - +7.1 (FF)
     - 0 (detailed route of the changed nets)
     - 0
     - 59,357 (485 added, 7 removed)
     - 30,431 (die)
   * - :doc:`r36_release`
     - 4899ee7
     - Release 1.5: release bars on all four configurations, the ECO
       rebuilt in a fresh clone
     - +73.1 (ECO), +58.6 (derivative), +68.8 (grade), +75.6
     - 0
     - +7.1 (FF, ECO), +8.8 (derivative), +8.1 (grade), +9.1
     - 
     - 0
     - 59,357 (ECO), 58,226, 60,585, 58,879
     - 30,431 (die), 25,135 (derivative)
   * - :doc:`r37_ci`
     - 6059633
     - CI of release 1.5, 21 passed, 0 failed in 988 s
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r38_hresetn`
     - 41229ef, fdb5430 (ECO)
     - The fabric reset synchronized; every level built anew and recorded:
       SIGNOFF PASS for the 1.0 GHz block, the grade and the derivative,
       and SIGNOFF OPEN for the ECO level (equivalence open as a tool item)
     - +53.7, +69.0 (grade), +85.9 (derivative), +51.4 (ECO)
     - 0
     - +8.2 (FF), +3.7 (FF, grade), +8.2 (FF, derivative), +2.8 (FF, ECO)
     - 1 track on 1 gcell edge in each built level
     - 0
     - 59,506, 61,573, 59,009, 59,894 (ECO, 405 added, 17 removed)
     - 30,431 (die), 25,135 (derivative)
   * - :doc:`r39_release`
     - 0b954be
     - Release 1.6: release bars on the 1.0 GHz block, the grade and the
       derivative, SIGNOFF PASS with the record 20 of 20 each; hand-off;
       CI 22 passed, 0 failed in 863 s
     - +53.7, +69.0 (grade), +85.9 (derivative)
     - 0
     - +8.2 (FF), +3.7 (FF, grade), +8.2 (FF, derivative)
     -
     - 0
     - 59,506, 61,573, 59,009
     - 30,431 (die), 25,135 (derivative)
   * - :doc:`r41_hidden_edge`
     - 7345df8 (records faa268f to cbd1e1b)
     - The pin check's edge hidden in the handshake; every level built anew
       and recorded: SIGNOFF PASS for the 1.0 GHz block, the grade and the
       derivative, and SIGNOFF OPEN for the ECO level (equivalence open as
       a tool item); no release run
     - +87.9, +66.8 (grade), +57.4 (derivative), +83.1 (ECO)
     - 0
     - +8.7 (FF), +8.3 (FF, grade), +7.6 (FF, derivative), +7.8 (FF, ECO)
     - 1 track on 1 gcell edge, 12 on 12 (grade), 2 on 2 (derivative)
     - 0
     - 58,979, 60,741, 58,581, 59,369 (ECO, 404 added, 14 removed)
     - 30,431 (die), 25,135 (derivative)

Runs of the checks alone, on a routed block that they did not rebuild,
have a record but no row: :doc:`r10_liberty_views`, :doc:`r15_stream_power`,
:doc:`r17_hold_cause`. Runs of RTL checks alone, with no layout, have a
record but no row: :doc:`r40_request_edge`.
