The 1.1 GHz grade with the pin file
===================================

Both grades built on commit 03fe276, with the pins read from the pin file
(scripts/pin_file.py's output from release 1.2's routed DEF). The 1.0 GHz
block's routed DEF came out byte for byte release 1.2's (sha256 afaa9274...),
and the grade's flow gave setup +68.8 ps and hold +10.0 ps at FF in its own
timing, with every loop at 73.8 ps or more. ``make signoff-1100`` then ran
the sign-off command on the grade beside the 1.0 GHz block's own sign-off
(run r26).

.. code-block:: text

   signoff run signoff/bromo_pec-1100.toml      (make signoff-1100, commit 03fe276)
   PASS  frozen       4 of 4 items passed     ports, pins, pin_order, outline: 0 changes
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for bromo_pec-1100: run once with --record, and commit it
   figures: setup_slack_ns=0.076794 hold_slack_ns=0.008241 power_mw=95.745 leakage_power_mw=1.040
            placed_cells=60744 wire_length_um=387714 router_violations=0
   drop/VDD   2.07 % (at most 3), 14.5 mV at u_coarse.u_coarse_rows.u_macro
   drop/VSS   1.1789 % (at most 3), 8.25 mV at u_coarse.u_coarse_rows.u_macro
   SIGNOFF FAIL bromo_pec-1100 (not signed off): 29 passed; failed: record

Every check but the record passed; the record needs a ``--record`` run of a
layout worth recording. The project's own checks of the grade then found
one miss, and a fault in the make rules:

- ``make check-spares`` failed the spare flip-flop reach, 43.6 um in the
  fine convolver's region against 40 um. The flip-flop group of one tile
  stands beside the clock sink nearest the tile's centre, and in this
  grade that sink, a clock gate, still stood over the first gain bank after
  global placement. The group then went into the nearest row that held it,
  at 85 um, 44 um beyond the bank. Commit b4c6f88 gives a grade the nearest
  point outside the SRAM's keep-out instead. A trial of the same rule on
  the 1.0 GHz block moved several of its groups by a few microns and
  changed its DEF, so that block keeps release 1.2's rule
  (``spare_sink_outside_keep_outs`` in the settings).
- The two sign-offs, run side by side, both ran the fault runs of the RTL's
  own tests and the scan shift test in shared build folders, and the bench
  checks' fault builds broke each other. A grade now leaves the RTL's fault
  runs to the 1.0 GHz block and shifts its chains in a folder of its own.

All other own checks of the grade passed, and each failed on its spoiled
input: the floorplan, clock reports, loop slack, M7 reservation, SLVT
share, boundary, Liberty views (112 comparisons), LEF and the pin file,
the grade's abstract against the 1.0 GHz block's, chains, scan shift and
the spare gate reach.
