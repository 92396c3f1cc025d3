Release 1.1
===========

Release 1.1 is the block of run r18: the layout of release 1.0 with its
scan chains ordered on the clock tree, setup repaired to 40 ps before
routing and hold repair at global route limited to the ends under the
margin. No RTL, port, outline or budget changed. Two runs judged commit
97fd819, whose sources are those of f031d52 plus CI's parallelism (the
commits between them record runs r17 and r18 and change documents).

``signoff run signoff/bromo_pec.toml --release -j 7`` ran on the build of
run r18, under the release bars, and compared every recorded figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, ``make signoff`` and then ``make handoff`` ran in a fresh clone
of the same commit, with an empty build folder and an empty home folder,
at eight threads. They rebuilt every stage from synthesis to GDS and the
views, ran the sign-off command with every check and then the project's own
checks, and collected the views with their manifest, in 56 minutes (49 for
the release run, the two sharing the machine).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Liberty views: 112 pass, 0 FAIL
   SCAN SHIFT PASS
   cdc: 8 passed, 0 failed
   signoff exit 0
   handoff exit 0

The routed DEF of the clean build is byte for byte that of run r18. The
project's own checks passed, and each failed as it must on its spoiled
input: the floorplan, chain, clock, loop slack, M7, SLVT, boundary, scan
shift, LEF and Liberty checks, the crossing stress test (0 of 8 seeds on
the register block of commit 5163020), the requantizer's clamps, the
delayed-start expectation and the ten bound checks. The hand-off folder
held the routed database and DEF, GDS, LEF, Liberty at SS and FF, netlist,
SPEF, the constraints of both modes and the new scan chain order, each
listed in ``manifest.tsv`` with commit 97fd819 and its sha256.

CI (``.ci/run``) in a fresh clone of 97fd819 with an empty home folder,
run alone afterwards, ended "13 passed, 0 failed" in 18 minutes, within
its aim of 20. The bound checks' spoiled benches now build five at a time
on three threads each.

Two earlier runs of the same kind were stopped when the hold repair at
global route changed: a release run on commit a8878da (the layout of run
r16), and the own checks and hand-off of a fresh clone of dff1ab3, whose
sign-off had passed with the record equal to r16 in all 20 figures and its
DEF equal to r16's (the lock was not applicable there, since no shared
folder lay beside the clone). Neither stands for this release.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r13)
     - 1.1 (r18, r19)
   * - Hold buffers (``make cell-count``)
     - 6,333
     - 1,051
   * - Placed cells (taps, fillers and macros left out)
     - 63,020
     - 57,567
   * - Cell area
     - 9,952 um2
     - 9,663 um2
   * - Setup at SS, func / shift
     - +28.3 / +413.8 ps
     - +67.6 / +419.1 ps
   * - Setup at FF, func / shift
     - +301.2 / +688.3 ps
     - +297.7 / +690.2 ps
   * - Hold at SS, func and shift
     - +15.2 ps
     - +22.3 ps
   * - Hold at FF, func and shift
     - +9.1 ps
     - +7.6 ps
   * - Loop slack, lanes 0 to 7 (own script)
     - 78.9, 128.0, 61.5, 53.0, 62.6, 64.0, 61.4, 76.3 ps
     - 78.4, 86.0, 83.4, 73.8, 81.1, 79.8, 81.2, 85.4 ps
   * - Power at TT, stream window
     - 86.6 mW (r15)
     - 86.6 mW
   * - Static drop, VDD / VSS, stream window
     - 1.88% / 1.07% (r15)
     - 1.88% / 1.07%
   * - Wire length
     - 359,012 um
     - 375,777 um
   * - Global route overflow
     - 2 tracks
     - 5 tracks
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 1.0%
     - 2.9%
   * - Flow, synthesis to GDS and views, 8 threads
     - about 5 minutes
     - 3.1 minutes (run r18's rebuild)
   * - Sign-off run, alone
     - about 40 minutes
     - 23 minutes (run r18)

The targets of the job are met: 1,051 hold buffers against at most 3,150,
setup at SS +67.6 ps and every loop at least 73.8 ps against at least 45
ps, hold at least 7.6 ps at SS and FF in both modes against at least 6 ps,
with SIGNOFF PASS, the die goal, the SLVT share, the M7 reservation, the
boundary, the LEF and Liberty checks, the shift test through all nine
chains, the clock report's limits and no routing violation. Hold at FF is
1.5 ps below release 1.0's, because far fewer ends stand well above the
margin.
The wire length rose by 4.7%, because chains ordered by clock leaf run
further than chains ordered by location.

Not checked: flat timing of the chip with 16 copies, orientations other
than R0, and the power of data that toggle faster than the workload's.
