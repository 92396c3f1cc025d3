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
                 [expr {$hold < $hold_margin - 0.05 ? ", under the hold margin of $hold_margin ps" : ""}]]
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

# hold ends under the margin
# each end under the margin on the extracted parasitics gets a hold buffer
# at its own pin, a round at a time. repair_timing would re-estimate every
# net from the global route instead, and then pad over a thousand ends that
# the extraction shows above the margin.
proc hold_misses {} {
    global corners hold_margin
    set misses {}
    foreach view_corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $view_corner -slack_max [expr {$hold_margin - 0.05}] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set name [get_full_name $pin]
            if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
                dict set misses $name [list $pin $slack]
            }
        }
    }
    return $misses
}

global_route -start_incremental
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set hold_buffer [lindex $hold_cells 0]
unset_dont_use $hold_cells
set inserted 0
set skipped {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set misses [hold_misses]
    if {[dict size $misses] == 0} break
    set count 0
    dict for {name miss} $misses {
        lassign $miss pin slack
        if {[dict exists $skipped $name]} continue
        set setup [get_property $pin slack_max]
        if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
            dict set skipped $name "it is a port"
            continue
        }
        if {$setup ne "" && $setup < $hold_buffer_setup_reserve} {
            dict set skipped $name [format "its setup slack is %.1f ps" $setup]
            continue
        }
        set iterm [$block findITerm $name]
        set location [lmap value [[$iterm getInst] getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
        incr count
    }
    incr inserted $count
    say [format "eco hold round %d: %d ends under the margin, %d hold buffers inserted" $round [dict size $misses] $count]
    if {$count == 0} break
}
set_dont_use $hold_cells
dict for {name reason} $skipped {
    say "eco hold: $name is left under the margin, since $reason"
}

# setup is repaired here only where it fails, since the margin that the
# earlier stages aim at is spent on estimated wires
if {[worst_of_corners -max] < 0} {
    repair_timing -setup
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
    # the global router's congestion markers stay in the database too, so
    # each category is named
    say "eco: $markers markers after the route[expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]"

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
