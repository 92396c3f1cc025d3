set design bromo_pec
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_flavors {L SL}
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# floorplan
# the outline is computed from the netlist until it is frozen here as {width height}
set frozen_outline {}
set target_utilization 0.53
set utilization_tolerance 0.01
set placed_utilization_ceiling 0.62
set aspect_ratio 1.5
set width_step 0.192
set row_height 0.270
set gain_bank_gap 20.0
set row_halo 1.0
set pin_side_halo 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set side_pin_layers {M4 M6}
set north_pin_layers {M5}
set pin_macro_clearance 2.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 pitch 5.4 offset 1.0}
set m8_strap {width 1.6 pitch 5.4 offset 0.344}
set m9_strap {width 1.6 pitch 5.4 offset 2.0}
set stack_group_step 8
set stack_cut_pitch 0.096
set bump_pitch 50.0
set bump_size 16.0
set bump_point_step 2.0
set sram_power {fakeram_256x64 0.005 fakeram7_128x64 0.005 fakeram7_256x32 0.005 fakeram_256x128 0.008}
set supply_volts 0.7
set ir_drop_limit 0.03

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_track_step 3

# placement
set place_density 0.65
set cell_padding 1
set slvt_cells *_ASAP7_75t_SL

# scan
set clk_chains 8
set scan_row_pitch 3.0
set chain_balance 0.05
set scan_enable_fanout 64
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_inverter INVx2_ASAP7_75t_L
