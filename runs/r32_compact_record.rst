The compact derivative recorded
===============================

Sign-off recorded the derivative on commit 12f7ba1, whose layout is run
r31's (routed DEF sha256 3bf9b709...). Only the derivative was recorded:
the 1.0 GHz block's and the 1.1 GHz grade's rows in ``runs/signoff.csv``
stay release 1.3's, so that their release runs compare them with the
released figures.

.. code-block:: text

   signoff run signoff/bromo_pec-compact.toml --record      (commit 12f7ba1)
   PASS  frozen       2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.058637 hold_slack_ns=0.008831 power_mw=86.667 die_area_um2=25135
            cell_area_um2=9691.2 wire_length_um=3.5356e+05 synth_cells=54339 bench_band_cycles=1056
   SIGNOFF PASS bromo_pec-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals run r31's, since the same layout was signed off again:
setup +58.6 ps at SS, hold +8.8 ps at FF, 86.7 mW on the stream window,
drop 1.54% on VDD and 1.48% on VSS. The run took about 18 minutes with
one other sign-off run beside it. ``git diff runs/signoff.csv`` adds the
derivative's 18 rows and changes no other.
