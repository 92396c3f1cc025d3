Release 1.2
===========

Release 1.2 is the layout of run r20 with its spare cells, and adds the
metal-only change stage and the drill of run r21. Commit c89213a holds the
sources of both (the layout's sources are those of ddbb88d; the commits
between add the drill, the change file and the split of the sign-off
configuration into a shared part, ``signoff/bromo_pec.common.toml``, and
the drill's variant).

.. code-block:: text

   signoff run signoff/bromo_pec.toml --release -j 7       (commit c89213a, 3,890 s)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A fresh clone of c89213a with an empty build folder and an empty home
folder, and the lock beside it, ran ``make signoff`` and then ``make
handoff`` beside the release run and the drill (4,143 s in all). The flow
took 311 s to GDS, and its routed DEF is byte for byte the DEF of run r20.
The sign-off command gave SIGNOFF PASS with 29 passed and the record equal
in 20 of 20 figures. Every own check passed, and each failed on its
spoiled input, the spare reach check among them. ``make handoff`` wrote
every view, the chain order and the spare inventory (1,067 spares), each
with commit c89213a in the manifest.

``.ci/run`` in a fresh clone of c89213a with an empty home folder ended
"13 passed, 0 failed" in 1,098 s, beside the drill's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - Release 1.2 (r20, r22)
   * - Spare cells
     - 0
     - 1,067, of 113.6 um2
   * - Placed cells
     - 57,567
     - 58,879
   * - Hold buffers
     - 1,051
     - 1,070
   * - Setup at SS, func and shift
     - +67.6 ps, +419.1 ps
     - +75.6 ps, +404.4 ps
   * - Setup at FF, func and shift
     - +297.7 ps, +690.2 ps
     - +294.8 ps, +684.6 ps
   * - Hold at SS, func and shift
     - +22.3 ps
     - +19.2 ps
   * - Hold at FF, func and shift
     - +7.6 ps
     - +9.1 ps
   * - Loop slack, lanes 0 to 7 (own script)
     - 78.4, 86.0, 83.4, 73.8, 81.1, 79.8, 81.2, 85.4 ps
     - 120.5, 93.6, 99.4, 95.5, 97.9, 104.2, 104.2, 95.0 ps
   * - Power at TT, stream window
     - 86.6 mW
     - 86.8 mW
   * - Static drop, VDD and VSS
     - 1.88%, 1.07%
     - 1.88%, 1.07%
   * - Wire length
     - 375,777 um
     - 377,961 um
   * - Global route overflow
     - 5 tracks
     - 1 track
   * - Router violations
     - 0
     - 0
   * - Flow to GDS, clean clone at 8 threads
     - not recorded
     - 311 s
   * - Sign-off run, whole
     - about 23 minutes alone
     - 65 minutes beside two other runs

Release 1.1's loop slacks are from a rebuild of its commit b99d2a2 at
8 threads, whose worst lane equals run r18's (73.8 ps, lane 3); its DEF
was not compared with r18's. The flow time of release 1.1 was not recorded
on a clean clone alone. The SLVT share rose from 2.9% to 6.2% (run r20).
