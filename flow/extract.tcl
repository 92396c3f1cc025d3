source [file join [file dirname [info script]] setup.tcl]
stage_hook extract
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

write_sdc $build_dir/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# routed timing
set report [open $build_dir/reports/final_timing.rpt w]
foreach view_corner $corners {
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $view_corner \
                  [worst_slack -max -corner $view_corner] [total_negative_slack -max -corner $view_corner] \
                  [worst_slack -min -corner $view_corner] [total_negative_slack -min -corner $view_corner]]
    puts $line
    puts $report $line
}
with_output_to_variable paths {
    report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner [lindex $corners end] -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $paths
close $report
