source [file join [file dirname [info script]] setup.tcl]
stage_hook eco
set ::clock_tree_built 1
load_stage 7_detail_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $build_dir/reports/eco.rpt w]

proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

# the kit has one set of extraction rules, so one extraction serves both
# corners
proc read_extracted {name} {
    global build_dir platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach view_corner $corners {
        read_spef -corner $view_corner $build_dir/$name.spef
    }
}

proc report_corners {label} {
    global corners hold_margin
    foreach view_corner $corners {
        set hold [worst_slack -min -corner $view_corner]
        say [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps%s" $label $view_corner \
                 [worst_slack -max -corner $view_corner] [total_negative_slack -max -corner $view_corner] \
                 $hold [total_negative_slack -min -corner $view_corner] \
                 [expr {$hold < $hold_margin ? ", under the hold margin of $hold_margin ps" : ""}]]
    }
    say [format "%s: %d slew, %d capacitance and %d fanout violations" $label [sta::max_slew_violation_count] \
             [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc worst_of_corners {side} {
    global corners
    set worst 1e30
    foreach view_corner $corners {
        set worst [expr {min($worst, [worst_slack $side -corner $view_corner])}]
    }
    return $worst
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# timing as routed
read_extracted 7_eco_before
report_corners "eco before"
set cells_before [cell_states]
set pins_before [net_pins]

# repair on extracted parasitics
# hold first, to the margin that the chip needs, then setup and the limits.
# each repair runs only where its check misses, because the hold repair also
# pads ends that meet the margin and would add buffers on every run.
global_route -start_incremental
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
if {[worst_of_corners -min] < $hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
}
if {[worst_of_corners -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
}

# changed cells
set added {}
set resized {}
set cells_after [cell_states]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict set added $name 1
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        dict set resized $name 1
    }
}
set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]

# legalization of the changed cells alone
# every placed cell that the repair left as it was is locked while the
# legalizer runs and set free again after it
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [dict get $cells_after $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set moved 0
set touched {}
set cells_placed [cell_states]
dict for {name state} $cells_placed {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    if {[dict exists $cells_before $name] && ![dict exists $resized $name]} {
        incr moved
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
say [format "eco: %d cells added, %d resized, %d removed, %d moved, %d nets to route again" \
         [dict size $added] [dict size $resized] $removed $moved [dict size $touched]]

# incremental routing of the touched nets
if {[dict size $touched] == 0} {
    global_route -end_incremental
    say "eco: nothing to repair, the routed database is passed on unchanged"
} else {
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1 \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

    drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
    set markers 0
    set kinds {}
    foreach category [$block getMarkerCategories] {
        incr markers [$category getMarkerCount]
        lappend kinds "[$category getName] [$category getMarkerCount]"
    }
    say "eco: $markers design rule markers after the route[expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]"

    read_extracted 7_eco_after
    report_corners "eco after"
}
close $report

check_constraints
check_srams_legal
check_supplies
if {[dict size $touched] == 0} {
    file copy -force $build_dir/7_detail_route.odb $build_dir/7_eco.odb
    file copy -force $build_dir/7_detail_route.def $build_dir/7_eco.def
} else {
    save_stage 7_eco
}
