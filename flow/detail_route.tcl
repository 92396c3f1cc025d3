source [file join [file dirname [info script]] setup.tcl]
stage_hook detail_route
set ::clock_tree_built 1
load_stage 6_global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

save_stage 7_detail_route

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach view_corner $corners {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $view_corner \
              [worst_slack -max -corner $view_corner] [total_negative_slack -max -corner $view_corner] \
              [worst_slack -min -corner $view_corner] [total_negative_slack -min -corner $view_corner]]
}
check_srams_legal
check_supplies
