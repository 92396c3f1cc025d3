The compact derivative routed and signed off
============================================

The derivative built from commit cce8362 through routing, GDS and views
(``make compact``), with the spare fix of run r30. Commit 12f7ba1 rebuilt
it to the same routed DEF (sha256 3bf9b709...), so every figure below
stands for that commit. The whole flow took about four minutes at 8
threads, and the 1.0 GHz block's and the 1.1 GHz grade's DEFs, rebuilt
from the same commit, were byte for byte release 1.3's (afaa9274... and
4fb06677...).

.. code-block:: text

   signoff run signoff/bromo_pec-compact.toml --out build/signoff/compact-t1
   PASS  frozen       2 of 2 items passed     ports, pin_order: 0 changes
   PASS  goals        2 of 2 items passed     die_area_um2 25135 (at most 25200), bench_band_cycles 1056
   drop/VDD   1.5369 % (at most 3), 10.8 mV at u_coarse.u_coarse_rows.u_macro (8.36, 53.28)
   drop/VSS   1.4753 % (at most 3), 10.3 mV at u_requant.u_edge_errors.u_macro (189.356, 20.784)
   figures: setup_slack_ns=0.058637 hold_slack_ns=0.008831 power_mw=86.667 wire_length_um=3.5356e+05
   SIGNOFF FAIL bromo_pec-compact (not signed off): 29 passed; failed: record
   ERROR record       runs/signoff.csv has no row for bromo_pec-compact: run once with --record, and commit it

   make DERIVATIVE=compact loop-paths LOOP_SPEF=<sign-off's SS extraction>
   lane     slack  cells  SLVT   cell ps   wire ps  clk-q ps
   0        108.7     23     9     732.2       2.7      92.9
   1         88.8     21    11     750.2       2.6      82.1
   2         85.7     21     6     739.9       3.2      98.9
   3         89.9     22     6     751.4       4.2      86.9
   4         96.4     20     8     723.1       5.8     103.8
   5         92.2     25    10     747.9       4.2     103.1
   6         90.5     20     8     724.8       4.8     103.1
   7         80.2     21     9     759.0       4.4      92.2
   worst loop slack 80.2 ps: every loop keeps 45.0 ps down to a period of 964.8 ps, 1.036 GHz

   make DERIVATIVE=compact check-spares
   pass gate_reach/overall           18.0 um from u_regs.coarse_taps_set0[34]$_DFF_P_ (stream_in) to the nearest spare gate, at most 20 um
   pass flop_reach/overall           33.1 um from _084709_ (stream_out) to the nearest spare flip-flop, at most 40 um

The only failing item was the record, since the derivative had no row in
``runs/signoff.csv`` yet; run r32 records it. Setup at SS was +58.6 ps in
func (+384.3 ps in shift) and hold +14.5 ps at SS and +8.8 ps at FF in
both modes. Global route ended with 2 tracks over on 2 gcell edges beside
the second gain bank at 19 um, its supply 24.5% used, and its tightest
spot, on that bank's pin side, at 97% of what detailed routing can fill;
detailed routing ended with no violation.

The project's own checks (``make DERIVATIVE=compact -k routed-checks
fault-checks``) passed on the layout, each failing on its spoiled input,
once the integration notes held the derivative's clock table, taken from
its views; before that the Liberty check failed for want of the table.
The metal-only stage took the derivative's routed database with the toy
change of the 1.0 GHz block (the same two gates exist in the derivative,
a NAND2 in the fine convolver's region and an AO221 in the dose scaler's
with one net on M7). Its first try stopped on 2 design rule markers, which
were the congestion markers that global routing leaves in the database;
the stage now counts the router's own markers alone (commit 5c70da6), and
the change passed in 102 s: 4 nets rerouted, 0.25 um of wire added, M7 and
above unchanged, no router violation, changed ends +115.1 ps setup at SS
and +28.0 ps hold at FF.

.. list-table:: The derivative against the 1.0 GHz block
   :header-rows: 1

   * - Figure
     - 1.0 GHz block (r20)
     - Derivative (r31)
   * - Die
     - 214.272 x 142.020 um, 30,431 um2
     - 193.536 x 129.870 um, 25,135 um2
   * - Utilization, start and placed
     - 53.7% and 55.2%
     - 65.1% and 66.5%
   * - Standard cells over the free core
     - 47.1%
     - 62.4%
   * - Cells synthesized and placed
     - 54,339 and 58,879
     - 54,339 and 58,226
   * - Spares
     - 1,067 (1.8%), reach 18.3 and 33.9 um
     - 718 (1.2%), reach 18.0 and 33.1 um
   * - Hold buffers, clock buffers
     - 1,070 and 640
     - 880 and 663
   * - SLVT share
     - 6.2%
     - 4.3%
   * - Setup at SS, func
     - +75.6 ps
     - +58.6 ps
   * - Hold at SS and FF, both modes
     - +19.2 ps and +9.1 ps
     - +14.5 ps and +8.8 ps
   * - Worst loop (own script, sign-off's extraction)
     - 93.6 ps (lane 1)
     - 80.2 ps (lane 7)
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
   * - Global route overflow, router violations
     - 1 track, 0
     - 2 tracks, 0

VDD dropped less than the plan's estimate of about 2.15% and VSS more than
its 1.30%: the plan scaled the release's figures by the floorplan check's
ratios, where the routed cells and the stream window's activity move the
worst points (VSS from the coarse row store to the edge-error memory).
Both stay under half the 3% limit.
