The 1.0 GHz block after the grade's changes
===========================================

The sign-off command on the 1.0 GHz block on commit 03fe276: the shared
constraints body with the period and crossing bound as variables, the
configuration with its own design file and modes, and the floorplan's pins
from the pin file. Its routed DEF is release 1.2's byte for byte.

.. code-block:: text

   signoff run signoff/bromo_pec.toml      (make signoff, commit 03fe276)
   PASS  record       20 of 20 items passed
   figures: setup_slack_ns=0.075636 hold_slack_ns=0.009097 power_mw=86.821 placed_cells=58879
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict and all 20 recorded figures are those of release 1.2 (run r20).
Of the project's own checks run after it, every one passed but the bench
checks' fault run, whose build broke on a half-written precompiled header
while the grade's sign-off built the same folder (run r25); the checks
were run again on commit b4c6f88 with the layout unchanged (run r27).
