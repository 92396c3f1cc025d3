source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set parasitics "extracted, propagated clocks"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

set report [open $::env(REPORT) w]
proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

say "timing at the slow corner, $parasitics"
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}
say $summary
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
}
say $paths

# loop registers by lane
# lane 0's error_down_q takes the same sum as its carry_error_q and feeds
# lane 1's loop, so it counts as part of lane 0's loop
set lanes {}
foreach cell [get_cells {*carry_error_q* *error_down_q*}] {
    if {![regexp {^u_requant\.g_lane\[([0-9]+)\]\.(?:g_down\.)?(?:carry_error_q|error_down_q)} [get_full_name $cell] -> lane]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict lappend lanes $lane $pin
        }
    }
}
if {[dict size $lanes] == 0} {
    error "no loop registers found"
}

set failed 0
say [format "%-6s %6s %10s  %s" lane bits "slack ps" group]
foreach lane [lsort -integer [dict keys $lanes]] {
    set pins [dict get $lanes $lane]
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    with_output_to_variable ends { report_checks -to $pins -path_delay max -format end }
    set group "none"
    regexp {group (\S+)} $ends -> group
    set verdict ""
    if {$worst < 0} {
        set verdict "  negative"
        set failed 1
    }
    if {$group ne "clk"} {
        set verdict "$verdict  not timed as an ordinary clk path"
        set failed 1
    }
    say [format "%-6s %6d %10.1f  %s%s" $lane [llength $pins] $worst $group $verdict]
}
set expected [lsort -integer [dict keys $lanes]]
if {[lindex $expected 0] != 0 || [lindex $expected end] != [llength $expected] - 1} {
    say "lanes are missing: found $expected"
    set failed 1
}
close $report
if {$failed} {
    puts "loop slack: FAIL"
    exit 1
}
puts "loop slack: pass"
