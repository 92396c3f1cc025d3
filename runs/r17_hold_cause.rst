Cause of the hold buffers in release 1.0
========================================

``make hold-table`` (``scripts/hold_table.tcl`` and
``scripts/hold_table_summary.py``) ran on a frozen copy of the release 1.0
layout (run r13), before the flow was changed, at four threads in 6
minutes. It traces every chain of hold buffers to the pins it serves,
classes each end by its kind and by the clock path that its launch and
capture flip-flops share, and splits each end's hold requirement into its
parts three times: as the clock tree stage's repair reads it (placement
estimates, SS and FF in one session), as the global route stage's repair
reads it (global-route estimates), and as sign-off reads the routed block
(its own extracted parasitics, one corner a session, with OpenROAD). Only
the func constraints were used.

The sign-off view reproduces run r13's worst hold (9.098 ps at FF, 15.173
ps at SS) and worst setup (28.294 ps at SS). In every view the slack of
every end equals the sum of its parts exactly, and the uncertainty comes
out as the constraints' 8 ps at every end.

Findings:

- 6,339 buffers serve 5,187 ends. 3,667 ends are scan inputs fed by the
  chain's previous flip-flop, 3,614 of them launched from a flip-flop under
  another clock gate. Of the 12,209 scan hops, none of the 6,788 whose two
  flip-flops share a leaf buffer has a hold buffer, against 78% of the 4,641
  hops across clock gates.
- For the buffered ends at FF, the mean parts in sign-off's view are 6.5 ps
  of skew, 7.9 ps of derates where the clock paths part, 30.7 ps of
  clock-to-output, 10.3 ps of hold time and 8 ps of uncertainty. The repair
  adds its 10 ps margin. Without the margin, sign-off would want a buffer at
  35% of these ends, and at 19% of the scan inputs across clock gates.
  At SS nearly every scan and functional end has room, so the buffers are
  there for FF.
- The flow credits the shared clock path as sign-off does. Its timer's
  reconvergence credit equals the one computed where the two clock paths
  part (largest difference 0.001 ps). On the 3,063 ends whose buffers did
  not change after the clock tree stage, the stage's slack and sign-off's
  differ by +0.3 ps at FF and +1.3 ps at SS. A probe of the stage's repair at
  a 15 ps margin found exactly the number of failing ends that the credit
  gives (2,499, against 15,688 without it).
- The global route stage added 2,314 buffers, at 2,091 more ends, which all
  met the margin in the clock tree stage's reading (FF minimum 10.0 ps, mean
  15.3 ps). Its estimates read about 3.3 ps more skew at those ends, and its
  repair left them at 25.3 ps on average, more than the margin asks.
- The worst setup path (``u_coarse.g_lane[1].set_2_q[1]`` into
  ``u_scale.g_lane[1].coarse_product_q[14]``, +28.3 ps) runs through
  ``hold3376``, placed by the clock tree stage on the trunk shared with
  ``u_scale.g_lane[1].set_1_q[1]``, whose hold at FF needed 28.8 ps of data
  delay: 23.2 ps of skew, since the two flip-flops share only the root
  buffer, and 11.1 ps of derates.

So the buffers come from the clock paths that chain neighbours do not
share, under the 10 ps margin and the 8 ps uncertainty, and from a global
route stage that pads ends which already meet the margin. Two fixes
followed, each measured in its own record: chains ordered on the clock tree
(run r16) and hold repair at global route of missed ends only (run r18).

The full generated table follows.

.. include:: r17_hold_table.inc
