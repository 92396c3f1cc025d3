Release 1.4
===========

Release 1.4 on commit fe7a83c: the 1.0 GHz block and the 1.1 GHz grade
unchanged from release 1.3, and the compact derivative. The derivative's
layout is that of run r31; its record (run r32) is in commit fe7a83c,
whose diff of ``runs/signoff.csv`` adds the derivative's 18 rows and
leaves the released levels' rows as release 1.3 committed them.

.. code-block:: text

   signoff run signoff/bromo_pec-compact.toml --release     (commit fe7a83c)
   PASS  frozen       2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/bromo_pec.toml --release             (commit fe7a83c)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bromo_pec-1100.toml --release        (commit fe7a83c)
   PASS  frozen       4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three release runs took 18 to 34 minutes each, two at a time beside
the clean clone's builds. They judged the layouts that the checkout of fe7a83c rebuilt
in place: the 1.0 GHz block's and the grade's routed DEFs came out byte for
byte release 1.3's (sha256 afaa9274... and 4fb06677...), and the
derivative's equal to run r31's (3bf9b709...).

A fresh clone of fe7a83c with an empty build folder and an empty home
folder, and the lock beside it, ran ``make signoff``, then ``make
signoff-1100`` and ``make signoff-compact``, then ``make handoff``. All
three routed DEFs are byte for byte those above. Each sign-off gave
SIGNOFF PASS with its record equal in 20 of 20 figures (29 passed for the
1.0 GHz block, 30 for the grade and 30 for the derivative), and every own
check passed and failed on its spoiled input: the 1.0 GHz block's with the
RTL's tests and the reset window test, the grade's with the comparison of
its abstract with the 1.0 GHz block's, and the derivative's 13 fault runs
of the layout checks. ``make handoff`` wrote ``build/handoff/1000``,
``build/handoff/1100`` and ``build/handoff/compact``, twelve views and a
manifest each, every row naming its build and commit fe7a83c.

Two runs of this record were repeated, and neither repeat changed an
input:

- The first sign-off command of the clean clone's ``make signoff`` was
  killed by the kernel for want of memory while three release runs and
  the clone's grade and derivative builds ran beside it; the routing
  check of one sign-off run had taken 38 GB for one tile earlier in the
  day. Those three release runs were killed the same way, and the
  derivative's release run once more when it was started again beside the
  clone's grade and derivative sign-offs. ``make signoff`` then ran again
  in the same clone with its layout as built, and every release run was
  started again, at most two sign-off runs at a time.
- ``make signoff-1100`` and ``make signoff-compact``, started at the same
  moment in one checkout, both checked the 1.0 GHz block's synthesis stamp
  and one stopped when the other removed the stamp's temporary file. The
  derivative's ``make signoff-compact`` ran again once the grade had
  passed that step.

.. list-table:: The compact derivative against the 1.0 GHz block
   :header-rows: 1

   * - Figure
     - 1.0 GHz block
     - Compact derivative
   * - Die size and area
     - 214.272 x 142.020 um, 30,431 um2
     - 193.536 x 129.870 um, 25,135 um2
   * - Utilization, start and placed
     - 53.7% and 55.2%
     - 65.1% and 66.5%
   * - Cells synthesized and placed
     - 54,339 and 58,879
     - 54,339 and 58,226
   * - Spares
     - 1,067 (1.8%)
     - 718 (1.2%)
   * - SLVT share
     - 6.2%
     - 4.3%
   * - Hold buffers
     - 1,070
     - 880
   * - Setup at SS, func and shift
     - +75.6 and +404.4 ps
     - +58.6 and +384.3 ps
   * - Hold at SS, func and shift
     - +19.2 ps in both
     - +14.5 ps in both
   * - Hold at FF, func and shift
     - +9.1 ps in both
     - +8.8 ps in both
   * - Loop slack of lanes 0 to 7 (own script, sign-off's extraction)
     - 93.6 ps worst (lane 1)
     - 108.7, 88.8, 85.7, 89.9, 96.4, 92.2, 90.5, 80.2 ps
   * - Clock insertion after the tree and routed
     - 295.8 and 271.6 ps
     - 271.3 and 249.4 ps
   * - Power and leakage at TT, stream window
     - 86.8 and 1.03 mW
     - 86.7 and 1.01 mW
   * - Static drop, VDD and VSS
     - 1.88% and 1.07%
     - 1.54% and 1.48%
   * - Wire length
     - 377,961 um
     - 353,556 um
   * - Global route overflow
     - 1 track
     - 2 tracks
   * - Router violations
     - 0
     - 0
   * - Run time of the flow and of sign-off
     - about 5 minutes; 23 to 35 minutes
     - about 4 minutes; 18 minutes (r32)
