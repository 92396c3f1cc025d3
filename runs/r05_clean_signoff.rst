Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 236f054 with an empty
build folder and an empty home folder, at eight threads. It rebuilt every
stage from synthesis to GDS and the views, with the outline frozen at
209.088 by 140.400 um, ran the sign-off command with every check and then
the project's own checks. It took about 28 minutes.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bromo_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout gave the same timing as run r03 to the tenth of a
picosecond (setup +49.3 ps at SS and hold +0.6 ps at FF in the flow's own
report; +53.8 ps and +2.5 ps in sign-off), so the flow repeats exactly at a
fixed thread count. Every figure stayed within the recorded ones, and the
record check passed.

The project's own checks all passed: floorplan and scan targets, clock
report, routed loop slack of every lane, M7 reservation, SLVT share, the
scan shift through all nine chains (10,752 registers), each of them failing
as it must on its spoiled input, and the four-state reset run.

Not applicable, with the command's reasons: ``frozen`` (no ECO), ``antenna``
(ASAP7 has no antenna rules), ``rebuilt`` (no committed views), ``levels``
(one level), ``faults`` (no project faults declared).
