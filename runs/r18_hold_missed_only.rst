Hold repair at global route of missed ends only
===============================================

The table of run r17 showed that the global route stage of release 1.0
added 2,314 hold buffers at 2,091 ends that all met the 10 ps margin in
the clock tree stage's reading. Its estimates read about 3.3 ps more skew
there, and its repair left those ends 15 ps above the margin on average.
The layout of run r16 repeated the pattern: 1,237 of its 2,089 buffers came
from that stage, mostly on functional D inputs fed through an inverter from
another register.

The stage now asks its repair to touch only ends under the margin (commits
9afabc7 and f031d52; the option comes from the tool's hooks, and a tool
without it repairs as before). The clock tree stage was tried the same way
and left as it was: it then placed 658 buffers instead of 845, the later
stages made up the difference (1,070 in all, against 1,051 with the change
at global route alone), and the SLVT share rose from 2.9% to 7.3%.

A trial build from the floorplan onward gave the layout that the main
checkout then rebuilt (``make flow layout``, the final DEF equal). The
clock tree stage placed 845 buffers, the global route stage 187 and the
post-route stage 19, which found FF hold at 6.4 ps on extracted parasitics
and brought it to 10.0 ps.

.. code-block:: text

   signoff run signoff/bromo_pec.toml --record --out build/signoff/r18
   SIGNOFF PASS bromo_pec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9662.7 wire_length_um=3.7578e+05 power_mw=86.597 period_ns=1
            setup_slack_ns=0.067615 hold_slack_ns=0.007603 ...

``make -k routed-checks fault-checks sim-4state cdc-stress requant-test
bench-checks`` passed beside it in 16 minutes, every own check failing on
its spoiled input, after the integration notes' clock table was brought
level with the new tree (up to 0.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - Hold buffers (``make cell-count``)
     - 2,089
     - 1,051
   * - Placed cells
     - 58,605
     - 57,567
   * - Cell area
     - 9,724 um2
     - 9,663 um2
   * - Setup at SS, func
     - +67.1 ps
     - +67.6 ps
   * - Hold at SS, func and shift
     - +24.7 ps
     - +22.3 ps
   * - Hold at FF, func and shift
     - +9.5 ps
     - +7.6 ps
   * - Worst loop slack, own script
     - 73.4 ps (lane 3)
     - 73.8 ps (lane 3)
   * - Power at TT, stream window
     - 86.6 mW
     - 86.6 mW
   * - Wire length
     - 376,209 um
     - 375,777 um
   * - SLVT share
     - 2.8%
     - 2.9%

Hold at FF fell by 1.9 ps, since fewer ends now stand well above the
margin, and keeps 1.6 ps over the 6 ps that the block must keep. The
flow's own reading after the post-route stage is 10.0 ps, so the flow and
sign-off differ by 2.4 ps, within the 4 ps that the hold budget allows.

The hold table of this layout
-----------------------------

``make hold-table HOLD_TABLE_DIR=build/hold_table
SIGNOFF_PARASITICS=build/signoff/r18/parasitics`` ran on this layout with
sign-off's parasitics of this run (3 minutes at four threads). Against
release 1.0 (run r17):

.. list-table::
   :header-rows: 1

   * - Ends with hold buffers
     - r13
     - r18
   * - Scan inputs
     - 3,667
     - 133
   * - Functional D inputs
     - 1,046
     - 721
   * - Other pins (mostly SRAM inputs)
     - 474
     - 311
   * - Scan hops within one leaf buffer, of all 12,194 to 12,209
     - 6,788
     - 11,727
   * - Scan hops across clock gates, and those buffered
     - 4,641, 3,614
     - 401, 124

The ends that keep buffers are mostly ones that sign-off would pad too. At
FF, 77% of them need data delay beyond clock-to-output in sign-off's view
without any margin (35% in r13), and their hold times average 17.4 ps,
because the SRAM inputs ask for about 50 ps. The flow's slack at the clock
tree stage and sign-off's differ by 0.0 ps on average over all ends at FF,
and the worst setup path holds no hold buffer.
