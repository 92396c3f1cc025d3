# setup slack at the slow corner by class of path, on the routed block with
# its parasitics: every end's worst path is sorted into the first class whose
# rule it meets, and each class reports its ends, those under the target and
# its worst path. the rules name the plan's classes.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 45.0}]

# each class has a list of rules, each a pattern on the start and one on the
# end; the crossing class takes every path between registers of different
# clocks
set port_name {^[a-z_]+(\[[0-9]+\])?$}
set loop_start {^u_requant\.g_lane\[[0-9]+\]\.(carry_error_q|g_down\.error_down_q|edge_error_q)}
set loop_end {^u_requant\.g_lane\[[0-9]+\]\.(carry_error_q|g_down\.error_down_q)}
set classes [list \
    reset_input  [list [list {^rst_n$} .]] \
    scan_ports   [list [list {^scan_} .] [list . {^scan_}]] \
    ports        [list [list $port_name .] [list . $port_name]] \
    crossing     clocks \
    loop         [list [list $loop_start $loop_end]] \
    map_reads    [list [list {\.u_macro/} .] [list {\.(u_gain_map_[0-9]|u_line_buffer|u_coarse_rows|u_edge_errors)\.rd_q} .]] \
    global_stall [list [list {^u_stream_out\.(advance_q|adv_|out_ready_q)} .]] \
    fine_mult    [list [list . {^u_fine\..*_product_q}]] \
    fine_sum     [list [list . {^u_fine\..*sum_[0-9]+_q}]] \
    fine         [list [list . {^u_fine\.}]] \
    coarse_sum   [list [list . {^u_coarse\..*coarse_sum_}]] \
    interpolate  [list [list . {^u_coarse\..*blend_}]] \
    coarse_mult  [list [list . {^u_coarse\.(product_|group_)}]] \
    coarse       [list [list . {^u_coarse\.}]] \
    scaler_mult  [list [list . {^u_scale\..*_product_q}]] \
    scaler_gain  [list [list . {^u_scale\..*(density_gain_q|factor_)}]] \
    scaler       [list [list . {^u_scale\.}]] \
    requant      [list [list . {^u_requant\.}]] \
    stream_in    [list [list . {^u_stream_in\.}]] \
    stream_out   [list [list . {^u_stream_out\.}]] \
    registers    [list [list . {^u_regs\.}]] \
    other        [list [list . .]]]

proc class_of {start end start_clock end_clock} {
    global classes
    foreach {class rules} $classes {
        if {$rules eq "clocks"} {
            if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return $class }
            continue
        }
        foreach rule $rules {
            lassign $rule start_rule end_rule
            if {[regexp -- $start_rule $start] && [regexp -- $end_rule $end]} { return $class }
        }
    }
    return other
}

set stats {}
foreach {class rule} $classes { dict set stats $class [list 0 0 1e30 ""] }
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} { error "no timed paths" }
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne ""} { set start_clock [get_full_name $start_clock] }
    if {$end_clock ne ""} { set end_clock [get_full_name $end_clock] }
    set slack [get_property $path slack]
    set class [class_of $start $end $start_clock $end_clock]
    lassign [dict get $stats $class] count under worst worst_path
    incr count
    if {$slack < $target} { incr under }
    if {$slack < $worst} {
        set worst $slack
        set worst_path "$start -> $end"
    }
    dict set stats $class [list $count $under $worst $worst_path]
}

set report [open $::env(REPORT) w]
set header [format "%-13s %7s %7s %9s  %s" class ends "< $target" "worst ps" "worst path"]
puts $header
puts $report $header
foreach {class rule} $classes {
    lassign [dict get $stats $class] count under worst worst_path
    if {$count == 0} {
        set line [format "%-13s %7d %7s %9s  %s" $class 0 - - "no end in this class"]
    } else {
        set line [format "%-13s %7d %7d %9.1f  %s" $class $count $under $worst $worst_path]
    }
    puts $line
    puts $report $line
}
close $report
