Release 1.2 timed at 909 ps
===========================

Release 1.2's routed layout (the 1.0 GHz block, rebuilt from commit
2b969fc with the DEF of run r20) timed under the 1.1 GHz grade's limits,
before any change for the grade. The sign-off command ran its timing group
on a configuration of the grade pointed at that build; the project's loop
and class scripts ran on the flow's own extraction of the same layout with
the grade's func constraints (commit abd19b2 for the constraints, the
scripts as committed in 5d05bcd).

.. code-block:: text

   signoff run signoff/bromo_pec-1100.toml --only timing -D synth=build/synth/bromo_pec.v -D layout=build/flow
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.015364 ns (at least 0), u_fine.g_lane[1].centre_product_q[1]$_DFF_P_/QN
         to u_fine.g_lane[1].sum_3_q[20]$_DFF_P_/D; 14 of 37634 endpoints miss, by 0.08835 ns in all
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.909 setup_slack_ns=-0.015364 hold_slack_ns=0.009097 max_delays_ns=0.909
   SIGNOFF FAIL bromo_pec-1100 (not signed off): 7 passed; failed: slack

   loop slack by lane (scripts/loop_slack.tcl, SS)
   lane     bits   slack ps
   0          16       29.5
   1           8        2.6
   2           8        8.4
   3           8        4.5
   4           8        6.9
   5           8       13.2
   6           8       13.2
   7           8        4.0

The loop script takes each lane's worst path into its loop registers. A
second pass split each lane into its own loop and the path from its
neighbour (own loop, from the neighbour, in ps): lane 0 36.5 and 29.5 from
the edge error read; lane 1 16.6 and 2.6; lane 2 8.4 and 21.9; lane 3 21.7
and 4.5; lane 4 21.9 and 6.9; lane 5 13.2 and 21.4; lane 6 13.2 and 28.0;
lane 7 10.9 and 4.0. Lane 1's neighbour path launches at 261.3 ps and is
captured at 216.7 ps, with 25.6 ps of common-path credit, so it pays
19.0 ps of clock OCV, and its 763 ps of logic holds 15 full-adder arcs
(584 ps).

.. code-block:: text

   setup by class (scripts/timing_classes.tcl, SS, target 45 ps)
   class            ends  < 45.0  worst ps  worst path
   reset_input         1       0     593.7  rst_n -> u_rst_sync.stage_q[0]$_DFF_P_/D
   scan_ports      12422       2      -9.2  scan_en -> u_coarse.g_lane[3].u_pair_gate.u_icg/SE
   ports             519       1      45.0  s_axis_tuser[2] -> u_stream_in.tready_q$_DFF_P_/D
   crossing          220       0     298.3  u_regs.request_address_q[1]$_DFFE_PP_/QN -> u_regs.rdata_c_q[5]$_DFFE_PP_/D
   loop               93      56       2.6  u_requant.g_lane[0].g_down.error_down_q[2]$_DFF_P_/QN -> u_requant.g_lane[1].carry_error_q[7]$_DFF_P_/D
   map_reads        1093       0     579.7  u_scale.u_gain_map_3.u_macro/rd_out[73] -> u_scale.u_gain_map_3.rd_q[73]$_DFF_P_/D
   global_stall       58       0     387.5  u_stream_out.adv_fine$_DFF_P_/QN -> u_fine.g_lane[6].u_clock_gate.u_icg/ENA
   fine_mult         928      79     -13.9  u_regs.fine_taps_set2[13]$_DFF_P_/QN -> u_fine.g_lane[6].edge_product_q[19]$_DFF_P_/D
   fine_sum          352      38     -19.3  u_fine.g_lane[1].centre_product_q[1]$_DFF_P_/QN -> u_fine.g_lane[1].sum_3_q[20]$_DFF_P_/D
   fine             2312       0      74.9  u_stream_in.lane_tag_q[0][1]$_DFF_P_/QN -> u_fine.g_lane[0].edge_sum_q[8]$_DFF_P_/D
   coarse_sum        368      49     -19.4  u_coarse.g_lane[5].column_1_q[2]$_DFF_P_/QN -> u_coarse.g_lane[5].coarse_sum_2_q[21]$_DFF_P_/D
   interpolate       818      34      -5.6  u_coarse.g_lane[6].g_pass.pair_high_q[3]$_DFF_P_/QN -> u_coarse.g_lane[7].blend_high_q[25]$_DFF_P_/D
   coarse_mult       356      20       2.5  u_coarse.row_set_q[1]$_DFFE_PP_/QN -> u_coarse.product_1_q[19]$_DFF_P_/D
   coarse           8090       2      17.4  u_coarse.product_1_q[8]$_DFF_P_/QN -> u_coarse.sum_q[21]$_DFF_P_/D
   scaler_mult      1136     304     -12.3  u_regs.mod_set2[13]$_DFF_P_/QN -> u_scale.g_lane[5].fine_product_q[21]$_DFF_P_/D
   scaler_gain       702     104       4.3  u_scale.g_chain[6].gain_q[1]$_DFF_P_/QN -> u_scale.g_lane[3].density_gain_q[19]$_DFF_P_/D
   scaler           2957      44       5.8  u_scale.g_lane[1].density_gain_q[9]$_DFF_P_/QN -> u_scale.g_lane[1].dose_4_q[10]$_DFF_P_/D
   requant           792      35       7.3  u_requant.g_lane[3].carry_error_q[0]$_DFF_P_/QN -> u_requant.g_lane[4].level_q[1]$_DFF_P_/D
   stream_in        2266       0      93.0  u_coarse.produced_q[1]$_DFFE_PP_/QN -> u_stream_in.hdr_beat_q[2]$_DFFE_PP_/D
   stream_out       1121       0     202.7  u_coarse.produced_q[1]$_DFFE_PP_/QN -> u_stream_out.advance_q$_DFF_P_/D
   registers        1268       0     284.3  rst_synced_q$_DFF_P_/QN -> u_regs.coarse_taps_set1[57]$_DFF_P_/D
   other              59       0     610.8  u_rst_sync.stage_q[0]$_DFF_P_/QN -> u_rst_sync.stage_q[1]$_DFF_P_/D

The class script counts the worst path of each end once, in the first class
whose rule it meets; the plan's table (section The 1.1 GHz grade) groups
the same rows. The hold side was not sorted, since a period change moves no
hold check within a clock: sign-off's hold figure is release 1.2's.
