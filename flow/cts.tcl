source [file join [file dirname [info script]] setup.tcl]
stage_hook cts
load_stage 4_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off
# the tree builder would give the SRAMs a branch of their own and clock them
# ahead of their registers, so their clock pins wait outside the tree
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# register tree
set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -max_skew $clock_skew_target -max_slew $clock_tree_slew

# SRAM clock pins back
# each SRAM gets a buffer of its own at its clock pin, fed from the net of the
# ungated tree whose arrival there comes nearest the mean arrival at the
# registers, so that no SRAM is clocked ahead of its registers. the nets
# nearest the pin are tried in turn and timed.
proc ungated_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            lappend queue $output
        }
    }
    return $nets
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_distance {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

set clock_net [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == CLK"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set target_arrival [expr {$total / $count}]
puts [format "cts: mean arrival at %d clk registers %.1f ps" $count $target_arrival]

set tree_nets [ungated_tree_nets $clock_net]
set first_master [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set sram_name [string map {\\ ""} [$inst getName]]
    lassign [pin_center $pin] x y
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set name "[string map {. _} $sram_name]_clock"
    set buffer [odb::dbInst_create $block $first_master $name]
    set sram_net [odb::dbNet_create $block "${name}_net"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {$x + $side * round($sram_clock_offset * $dbu)}] $y
    $buffer setPlacementStatus PLACED

    set ranked [lsort -real -index 1 [lmap tree_net $tree_nets { list $tree_net [net_distance $tree_net $x $y] }]]
    set best ""
    foreach candidate [lrange $ranked 0 [expr {$sram_clock_candidates - 1}]] {
        set tree_net [lindex $candidate 0]
        [$buffer findITerm A] connect $tree_net
        foreach master_name $sram_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
            if {$best eq "" || abs($arrival - $target_arrival) < abs($best_arrival - $target_arrival)} {
                set best [list $tree_net $master_name]
                set best_arrival $arrival
            }
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best tree_net master_name
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    [$buffer findITerm A] connect $tree_net
    puts [format "cts: %s clocked from %s through %s at %.1f ps" $sram_name [$tree_net getName] $master_name $best_arrival]
}
source [file join [file dirname [info script]] scan_order.tcl]
global_connect
detailed_placement

# constraints after the tree
# port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
# SLVT is free from here on, for timing repair alone
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_latency

check_constraints
check_srams_legal
check_supplies
save_stage 5_cts
