name,figure,value
bromo_pec,bench_band_cycles,1056
bromo_pec,bench_band_cycles_frame_seam,1056
bromo_pec,bench_band_cycles_in_frame,1040
bromo_pec,bench_stream_end_ns,176075
bromo_pec,bench_stream_start_ns,163986
bromo_pec,cell_area_um2,9740.77
bromo_pec,core_area_um2,30315.2
bromo_pec,die_area_um2,30430.9
bromo_pec,excepted_endpoints,1230
bromo_pec,exceptions,17
bromo_pec,hold_slack_ns,0.008729
bromo_pec,max_delays_ns,1
bromo_pec,period_ns,1
bromo_pec,power_mw,86.6349
bromo_pec,setup_slack_ns,0.087908
bromo_pec,synth_cells,54715
bromo_pec,timed_endpoints,63057
bromo_pec,wire_length_um,372781
bromo_pec-1100,bench_band_cycles,1056
bromo_pec-1100,bench_band_cycles_frame_seam,1056
bromo_pec-1100,bench_band_cycles_in_frame,1040
bromo_pec-1100,bench_stream_end_ns,174073
bromo_pec-1100,bench_stream_start_ns,163072
bromo_pec-1100,cell_area_um2,9937.39
bromo_pec-1100,core_area_um2,30315.2
bromo_pec-1100,die_area_um2,30430.9
bromo_pec-1100,excepted_endpoints,1230
bromo_pec-1100,exceptions,17
bromo_pec-1100,hold_slack_ns,0.008254
bromo_pec-1100,max_delays_ns,0.909
bromo_pec-1100,period_ns,0.909
bromo_pec-1100,power_mw,95.5098
bromo_pec-1100,setup_slack_ns,0.066822
bromo_pec-1100,synth_cells,56648
bromo_pec-1100,timed_endpoints,63057
bromo_pec-1100,wire_length_um,387305
bromo_pec-compact,bench_band_cycles,1056
bromo_pec-compact,bench_band_cycles_frame_seam,1056
bromo_pec-compact,bench_band_cycles_in_frame,1040
bromo_pec-compact,bench_stream_end_ns,176075
bromo_pec-compact,bench_stream_start_ns,163986
bromo_pec-compact,cell_area_um2,9734.79
bromo_pec-compact,core_area_um2,25030
bromo_pec-compact,die_area_um2,25134.5
bromo_pec-compact,excepted_endpoints,1230
bromo_pec-compact,exceptions,17
bromo_pec-compact,hold_slack_ns,0.007601
bromo_pec-compact,max_delays_ns,1
bromo_pec-compact,period_ns,1
bromo_pec-compact,power_mw,86.4073
bromo_pec-compact,setup_slack_ns,0.057449
bromo_pec-compact,synth_cells,54715
bromo_pec-compact,timed_endpoints,63045
bromo_pec-compact,wire_length_um,351259
bromo_pec-drill,bench_band_cycles,1056
bromo_pec-drill,bench_band_cycles_frame_seam,1056
bromo_pec-drill,bench_band_cycles_in_frame,1040
bromo_pec-drill,bench_stream_end_ns,176075
bromo_pec-drill,bench_stream_start_ns,163986
bromo_pec-drill,cell_area_um2,9757.15
bromo_pec-drill,core_area_um2,30315.2
bromo_pec-drill,die_area_um2,30430.9
bromo_pec-drill,excepted_endpoints,1128
bromo_pec-drill,exceptions,13
bromo_pec-drill,hold_slack_ns,0.008282
bromo_pec-drill,max_delays_ns,1
bromo_pec-drill,period_ns,1
bromo_pec-drill,power_mw,86.543
bromo_pec-drill,setup_slack_ns,0.067067
bromo_pec-drill,synth_cells,54339
bromo_pec-drill,timed_endpoints,63019
bromo_pec-drill,wire_length_um,373421
bromo_pec-eco1,bench_band_cycles,1056
bromo_pec-eco1,bench_band_cycles_frame_seam,1056
bromo_pec-eco1,bench_band_cycles_in_frame,1040
bromo_pec-eco1,bench_stream_end_ns,176075
bromo_pec-eco1,bench_stream_start_ns,163986
bromo_pec-eco1,cell_area_um2,9792.34
bromo_pec-eco1,core_area_um2,30315.2
bromo_pec-eco1,die_area_um2,30430.9
bromo_pec-eco1,excepted_endpoints,1362
bromo_pec-eco1,exceptions,17
bromo_pec-eco1,hold_slack_ns,0.007845
bromo_pec-eco1,max_delays_ns,1
bromo_pec-eco1,period_ns,1
bromo_pec-eco1,power_mw,86.9705
bromo_pec-eco1,setup_slack_ns,0.083107
bromo_pec-eco1,synth_cells,54712
bromo_pec-eco1,timed_endpoints,63220
bromo_pec-eco1,wire_length_um,389166
