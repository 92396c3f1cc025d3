name,figure,value
bromo_pec,bench_band_cycles,1040
bromo_pec,bench_stream_end_ns,171010
bromo_pec,bench_stream_start_ns,163902
bromo_pec,cell_area_um2,9074.94
bromo_pec,core_area_um2,29356
bromo_pec,die_area_um2,29356
bromo_pec,excepted_endpoints,1084
bromo_pec,exceptions,13
bromo_pec,hold_slack_ns,0.002519
bromo_pec,max_delays_ns,1
bromo_pec,period_ns,1
bromo_pec,power_mw,79.7476
bromo_pec,setup_slack_ns,0.053764
bromo_pec,synth_cells,51799
bromo_pec,timed_endpoints,55383
bromo_pec,wire_length_um,325130
