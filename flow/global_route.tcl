source [file join [file dirname [info script]] setup.tcl]
stage_hook global_route
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

# routing layers
# signals stay on M2 to M7, and the obstructions over every third M7 track
# take the band-data bus tracks out of the capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on routed estimates
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# the repair here should touch only ends under the margin. left to itself it
# padded about 2,000 ends that met the margin by 5 ps on average, once the
# clock nets were estimated on their routes, so the tool's hooks may narrow it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options global_route]
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "global route: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_wire_length -summary -global_route

check_constraints
check_srams_legal
check_supplies
save_stage 6_global_route
