source [file join [file dirname [info script]] spare_procs.tcl]
read_db $::env(DB)

# the flat netlist keeps synthesis names (a leading underscore or a unit's
# instance path), and every later step names its cells by a prefix of its own
set groups {
    synthesis {_* u_* rst_*}
    hold      {hold* eco_hold*}
    change    {eco*}
    repair    {rebuffer* split* wire* max_* load_slew* input* output* remap* clone*}
    clock     {clkbuf* clkload*}
    scan      {scan_out_inverter*}
    spare     {spare_*}
    tap       {TAP_* ENDCAP*}
    fill      {FILLER*}
}
set counts [dict create]
set areas [dict create]
foreach group [concat [dict keys $groups] macros] {
    dict set counts $group 0
    dict set areas $group 0.0
}
set tie_count 0
set tie_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macros 0
set unknown {}
set functions {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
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
        dict set areas $found [expr {[dict get $areas $found] + $area}]
    }
    if {$found ne "spare" && [string match TIE* [$master getName]]} {
        incr tie_count
        set tie_area [expr {$tie_area + $area}]
    }
    if {$found eq "spare"} {
        dict incr functions [spare_function $inst]
    }
}

set placed 0
set placed_area 0.0
foreach group {synthesis hold change repair clock scan spare} {
    incr placed [dict get $counts $group]
    set placed_area [expr {$placed_area + [dict get $areas $group]}]
}
set report [open $::env(REPORT) w]
puts $report [format "%-10s %6s %10s" group cells um2]
foreach group [dict keys $groups] {
    puts $report [format "%-10s %6d %10.1f" $group [dict get $counts $group] [dict get $areas $group]]
}
puts $report [format "%-10s %6d %10.1f" macros $macros [dict get $areas macros]]
puts $report [format "%-10s %6d %10.1f  (taps, fillers and macros left out)" placed $placed $placed_area]
puts $report [format "%-10s %6d %10.1f  (tie cells outside the spares, counted above)" ties $tie_count $tie_area]
puts $report "spares by function"
dict for {function count} $functions {
    puts $report [format "  %-8s %6d" $function $count]
}
close $report
if {[llength $unknown]} {
    error "[llength $unknown] cells of no known group, such as [lindex $unknown 0]"
}
