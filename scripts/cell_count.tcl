source [file join [file dirname [info script]] spare_procs.tcl]
read_db $::env(DB)

# the flat netlist keeps synthesis names (a leading underscore or a unit's
# instance path), and every later step names its cells by a prefix of its own
set groups {
    synthesis {_* u_* rst_*}
    hold      {hold* eco_hold*}
    repair    {rebuffer* split* wire* max_* load_slew* input* output* remap* clone*}
    clock     {clkbuf* clkload*}
    scan      {scan_out_inverter*}
    spare     {spare_*}
    tap       {TAP_* ENDCAP*}
    fill      {FILLER*}
}
set counts [dict create]
foreach group [dict keys $groups] {
    dict set counts $group 0
}
set macros 0
set unknown {}
set functions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        continue
    }
    set name [$inst getName]
    set found ""
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $group
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        lappend unknown $name
    } else {
        dict incr counts $found
    }
    if {$found eq "spare"} {
        dict incr functions [spare_function $inst]
    }
}

set placed 0
foreach group {synthesis hold repair clock scan spare} {
    incr placed [dict get $counts $group]
}
set report [open $::env(REPORT) w]
foreach group [dict keys $groups] {
    puts $report [format "%-10s %6d" $group [dict get $counts $group]]
}
puts $report [format "%-10s %6d" macros $macros]
puts $report [format "%-10s %6d  (taps, fillers and macros left out)" placed $placed]
puts $report "spares by function"
dict for {function count} $functions {
    puts $report [format "  %-8s %6d" $function $count]
}
close $report
if {[llength $unknown]} {
    error "[llength $unknown] cells of no known group, such as [lindex $unknown 0]"
}
