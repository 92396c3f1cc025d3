Release 1.3
===========

Release 1.3 on commit e52eed5: the 1.0 GHz block, unchanged from release
1.2, and the 1.1 GHz grade. The layouts of both are those of commit
b4c6f88 (run r27); the commits after it change documents, records and the
grade's clock table in the integration notes.

.. code-block:: text

   signoff run signoff/bromo_pec.toml --release          (commit e52eed5)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bromo_pec-1100.toml --release     (commit e52eed5)
   PASS  frozen       4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bromo_pec-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs ran side by side with the clean rebuild and CI, about
an hour each at four jobs.

A fresh clone of e52eed5 with an empty build folder and an empty home
folder, and the lock beside it, ran ``make signoff``, then ``make
signoff-1100``, then ``make handoff``. Both routed DEFs are byte for byte
those of run r27 (the 1.0 GHz block's also release 1.2's, sha256
afaa9274...; the grade's 4fb06677...). Each sign-off gave SIGNOFF PASS
(29 passed for the 1.0 GHz block, 30 for the grade), and every own check
passed and failed on its spoiled input: the 1.0 GHz block's with the RTL's
tests and the reset window test, the grade's with the comparison of its
abstract with the 1.0 GHz block's. ``make
handoff`` wrote ``build/handoff/1000`` and ``build/handoff/1100``, twelve
views and a manifest each, every row naming its grade and commit e52eed5;
the 1.0 GHz block's GDS, LEF, Liberty views, netlist and SPEF are byte for
byte release 1.2's.

.. list-table:: The 1.1 GHz grade against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20, the 1.0 GHz block)
     - 1.1 GHz grade (r27, r28)
   * - Compute period
     - 1,000 ps
     - 909 ps
   * - Cells synthesized, placed
     - 54,339; 58,879
     - 56,235; 60,585
   * - SLVT share
     - 6.2%
     - 10.6%
   * - Hold buffers
     - 1,070
     - 920
   * - Setup at SS, func
     - +75.6 ps
     - +68.8 ps
   * - Hold at SS, func and shift
     - +19.2 ps and +19.2 ps
     - +18.6 ps and +24.6 ps
   * - Hold at FF, func and shift
     - +9.1 ps and +9.1 ps
     - +8.1 ps and +8.1 ps
   * - Loop slack by lane, 0 to 7 (own script)
     - 93.6 ps worst (lane 1); at 909 ps 29.5, 2.6, 8.4, 4.5, 6.9,
       13.2, 13.2, 4.0 (r23)
     - 105.4, 112.5, 131.2, 97.3, 97.6, 76.1, 103.1, 110.9
   * - Power at TT, stream window
     - 86.8 mW
     - 95.4 mW
   * - Clock and leakage power at TT
     - 5.34 and 1.03 mW
     - 5.66 and 1.05 mW
   * - Static drop, VDD and VSS
     - 1.88% and 1.07%
     - 2.07% and 1.18%
   * - Wire length
     - 377,961 um
     - 390,015 um
   * - Global route overflow
     - 1 track
     - 2 tracks
   * - Router violations
     - 0
     - 0
   * - Flow to GDS and views at 8 threads
     - about 5 minutes
     - about 4 minutes
   * - Sign-off run, alone or beside one other run
     - 23 to 35 minutes
     - 27 minutes (r27)
