Release 1.0
===========

Release 1.0 is the block of run r13. Two runs judged commit 8477311, whose
sources are those of e2a4cff (the commit between them records run r13 and
changes documents only).

``signoff run signoff/bromo_pec.toml --release -j 7`` ran on the build of
run r13. It applies the release bars, under which any open item fails, and
compares every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2602 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` and then ``make handoff`` ran in a fresh clone of the same
commit, with an empty build folder and an empty home folder, at eight
threads. They rebuilt every stage from synthesis to GDS and the views,
ran the sign-off command with every check, then the project's own checks,
and collected the views with their manifest. Both together took 50 minutes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Liberty views: 112 pass, 0 FAIL

The routed DEF of the clean build is byte for byte that of run r13, so
every figure in the README's table holds for the release. The project's
own checks passed, and each failed as it must on its spoiled input: the
floorplan, clock, loop slack, M7, SLVT, boundary, scan shift, LEF and
Liberty checks, the crossing stress test (0 of 8 seeds on the register
block of commit 5163020), the requantizer's clamps, the delayed-start
expectation and the ten bound checks. The hand-off folder held the
routed database and DEF, GDS, LEF, Liberty at SS and FF, netlist, SPEF,
the constraints of both modes and the scan chain order, each listed in
``manifest.tsv`` with commit 8477311 and its sha256.

CI (``.ci/run`` in a fresh clone of 8477311 with an empty home folder)
ended "13 passed, 0 failed" after about 24 minutes, run beside the release
run. Its aim is 20 minutes.

Nothing stands in a pending list. The open items are in the README.
