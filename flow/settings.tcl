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
# the outline was computed from the netlist at the second RTL freeze (9,103
# um2 of cells at their scan twins and 7,032 um2 of SRAMs, at 53% and 1.5:1)
# and is held from then on
set frozen_outline {214.272 142.020}
set target_utilization 0.53
set utilization_tolerance 0.01
set placed_utilization_ceiling 0.62
set aspect_ratio 1.5
set width_step 0.192
set row_height 0.270
# the core stands one row inside the die at the south and north edges. the
# rails lie on row boundaries and the outer cells reach past their rows, so a
# core flush with the die would put VSS and cell shapes across the boundary.
set core_inset_rows 1
set gain_bank_gap 20.0
# the coarse row store stands this far above the line buffer. its lowest pins
# sit 48 nm over its edge, and a wire into them breaks the M4 spacing to the
# line buffer below when the two abut. the gap is whole M4 pitches, so that
# the pins stay on their tracks.
set sram_stack_gap 0.48
set row_halo 1.0
set pin_side_halo 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_file_name bromo_pec.pins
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
set routing_adjustment 0.25

# fill
# each threshold flavor needs fillers of its own implant
set fill_cells {}
foreach fill_flavor {L SL} {
    foreach fill_cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill_cell}_ASAP7_75t_$fill_flavor
    }
}

# placement
set place_density 0.65
set cell_padding 1
set slvt_cells *_ASAP7_75t_SL
set slvt_share_ceiling 0.35

# spares
# a gate group holds one cell of each function, a hold buffer and both ties,
# and a flip-flop group two scan flip-flops and two hold buffers tied by a
# gate group, whose low tie holds every spare input of both. the buffer is
# the strong kind, so that it can drive a long wire of a fix.
set spare_gates {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx4f_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    hold  HB1xp67_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_hold HB1xp67_ASAP7_75t_L
set spare_group_flops 2
set spare_fabric_flops 4
set spare_layout tiles
# gate groups stand at the centres of 13 by 7 tiles (16.5 by 20.2 um), and
# flip-flop groups in every second tile of every second tile row. odd counts
# put flip-flop groups in the outer tiles on every side.
set spare_tiles {13 7}
set spare_gate_reach 20.0
set spare_flop_reach 40.0
# regions, the first that holds a point takes it. the requantizer's loop
# region is the channel between the last gain bank and the edge-error
# memory, up to a little above 95% of its flip-flops (68 um on release 1.1),
# and the register region is the box of the hclk flip-flops (x 86 to 98, y
# 104 to 141 um) widened by a few microns. the other cuts lie halfway
# between the median flip-flop positions of the units on either side, and a
# region is named after the unit that has most flip-flops in it.
set spare_regions {
    requant_loop {175 0 206 72}
    stream_out   {206 0 214.272 72}
    registers    {80 100 108 142.02}
    stream_in    {0 0 53 92}
    coarse_west  {0 92 53 142.02}
    fine         {53 0 108 142.02}
    scale        {108 0 175 142.02}
    coarse_east  {175 72 214.272 142.02}
}
set spare_loop_region requant_loop
set spare_fabric_region registers
# a flip-flop group whose clock sink still stands over an SRAM's keep-out
# after global placement is placed in the nearest row that holds it, which
# can lie beyond the SRAM. the 1.0 GHz block keeps the layout of release
# 1.2, where no group went far, and a speed grade takes the nearest point
# outside the keep-out instead
set spare_sink_outside_keep_outs 0

# clock tree
# wires are estimated on M5 and M6, where the tree is routed. the slew aim at
# the slow corner keeps the clock pins under 60 ps at the typical one.
set clock_wire_layers {M5 M6}
set clock_insertion_target 300
set clock_skew_target 30
set clock_slew_target 60
set clock_tree_slew 60
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set sram_clock_offset 2.0
set sram_clock_candidates 12

# timing repair
# the repair stages load the slow and the fast corner, so that setup is
# repaired at SS and hold at both. the hold margin covers the 6 ps by which
# flat timing of the chip reads a block's hold below the block alone, and 4 ps
# between the flow's own timing and sign-off's. the stages before routing aim
# at it too, and the post-route repair restores on extracted parasitics what
# routing took. setup is repaired to 40 ps on estimated wires, below the
# block's setup target of 45 ps, because the routed block has come out 15 to
# 35 ps above the estimate at the tree.
set setup_margin 40
set hold_margin 10
# the kit's hold buffers fall under the xp pattern of the cells not used, and
# are freed for hold repair alone. they took a sixth fewer buffers than BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# post-route repair
# a hold buffer goes only where the end keeps this much setup slack, and at
# most this many buffers go in a row before an end
set hold_buffer_setup_reserve 60
set hold_rounds 4

# scan
set clk_chains 8
set scan_row_pitch 3.0
set scan_group_row_pitch 10.0
set chain_balance 0.05
set scan_enable_fanout 64
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_inverter INVx2_ASAP7_75t_L

# metal-only changes
# a fix is routed on M2 to M6 alone, so that V6 and everything above it,
# the reserved M7 tracks among them, stay as the base layout has them
set eco_layers M2-M6
set eco_frozen_layers {V6 M7 V7 M8 V8 M9}
set spare_pattern spare_*
# the change file names each spare by its function
set spare_masters [list DFF [regsub {_ASAP7_75t_L$} $spare_flop {}]]
foreach {function master} $spare_gates {
    dict set spare_masters [string map {HOLD HB} [string toupper $function]] [regsub {_ASAP7_75t_L$} $master {}]
}

# a speed grade's or a derivative's figures, which override the ones above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
    source [file join [file dirname [info script]] $::env(DERIVATIVE).tcl]
}
