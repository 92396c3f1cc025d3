source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_eco_procs.tcl]
source $::env(ECO_SETTINGS)
stage_hook functional_eco
set ::clock_tree_built 1
set stage_start [clock milliseconds]
set step_start $stage_start
set start_dir $::env(ECO_START)
set netlist $::env(ECO_NETLIST)

foreach hook {eco_take_netlist} {
    if {[info procs $hook] eq ""} {
        error "the layout tool's hooks give no $hook, which a functional change needs"
    }
}

read_db $start_dir/final.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/functional_eco.rpt w]

proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

proc step_done {name} {
    global step_start
    set now [clock milliseconds]
    say [format "step %s: %.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

proc um {value} {
    upvar #0 dbu dbu
    expr {$value / double($dbu)}
}

proc exact {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

say "functional change [file tail $netlist] on [file normalize $start_dir]/final.odb"

# start state
# the start's own parasitics give the hold slack of every end before the
# change, so that an end already under the margin is told apart from one
# that the change put there
foreach view_corner $corners {
    read_spef -corner $view_corner $start_dir/final.spef
}
set hold_before {}
foreach view_corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $view_corner -slack_max [expr {$hold_margin - 0.05}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $hold_before $name] || $slack < [dict get $hold_before $name]} {
            dict set hold_before $name $slack
        }
    }
}
set timing_before {}
foreach view_corner $corners {
    dict set timing_before $view_corner [list [worst_slack -max -corner $view_corner] [worst_slack -min -corner $view_corner]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc layer_totals {} {
    global block
    set totals {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach {layer amount} [wire_by_layer $net] {
            dict incr totals $layer $amount
        }
    }
    return $totals
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}
set wire_before [layer_totals]

# a net with wire on the frozen layers keeps it, so its whole wire is kept
# aside in case the change takes it away, and so is every clock net's
set frozen_start {}
set saved_wires {}
set clock_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set on [wire_atoms_on $net $eco_frozen_layers]
    if {[llength $on]} {
        dict set frozen_start [$net getName] $on
        dict set saved_wires [$net getName] [wire_atoms [$net getWire]]
    } elseif {[string match clknet_* [$net getName]] && [$net getWire] ne "NULL"} {
        dict set clock_wires [$net getName] [wire_atoms [$net getWire]]
    }
}
step_done "start state"

# the change
# gates that the change leaves driving nothing, but whose pins hold wiring
# on the frozen layers, are kept from the netlist update
set kept_gates [lsearch -all -inline -not -exact [split [read [set file [open $::env(ECO_KEPT)]]] "\n"] ""]
close $file
foreach name $kept_gates {
    [$block findInst $name] setDoNotTouch 1
}
eco_take_netlist $netlist
foreach name $kept_gates {
    [$block findInst $name] setDoNotTouch 0
}
say "gates kept for their wiring on the frozen layers: [llength $kept_gates]"

# the update may join a new cell's pin to any net of the same function, such
# as another branch of the clock tree. the clock and scan enable pins of the
# new cells go to the nets that the changed netlist names, so that a new
# clock gate hangs on its anchor's leaf
set named {}
set file [open $netlist]
set instance ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?(\S+)\s+\(} $line -> name]} {
        set instance [string map {[ \\[ ] \\]} $name]
    }
    if {$instance ne "" && ![dict exists $cells_before $instance]} {
        foreach {- pin net} [regexp -all -inline {\.(CLK|SE)\(([^()]+)\)} $line] {
            dict set named $instance $pin [string trim $net]
        }
    }
    if {[string match {*);} $line]} {
        set instance ""
    }
}
close $file
set rejoined 0
dict for {name pins} $named {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict for {pin net_name} $pins {
        set net [$block findNet $net_name]
        set iterm [$inst findITerm $pin]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] eq $net} continue
        $iterm disconnect
        $iterm connect $net
        incr rejoined
    }
}
say "clock and scan enable pins of new cells joined to their named nets: $rejoined"

# a clock net that the update took the wire off but that ends with the pins
# it started with gets its start wire back, so that its sinks keep their
# arrivals
set restored_clocks 0
dict for {name atoms} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [net_pins $net] ne [dict get $nets_before $name]} continue
    encode_atoms $net $atoms
    incr restored_clocks
}
say "clock nets given their start wire back: $restored_clocks"
step_done "netlist update"

# every released cell that stays is locked. the fillers leave, so that new
# cells can take their sites, and come back after routing.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked [$inst getName]
    }
}
say "fillers taken out: $fillers, released cells locked: [llength $locked]"

# an input port feeds its input buffer alone, so a new cell that the
# netlist update joined to a port's net reads the buffer's output instead
set moved_to_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set buffer_out ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $cells_before [$inst getName]] && [string match input* [$inst getName]] \
                && [string match BUF* [[$inst getMaster] getName]]} {
            set buffer_out [[$inst findITerm Y] getNet]
        }
    }
    if {$buffer_out eq ""} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $cells_before [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $buffer_out
            incr moved_to_buffers
        }
    }
}
say "new pins moved from a port to its input buffer: $moved_to_buffers"

# taps
# a net with wire on the frozen layers that gains pins gets a buffer beside
# its driver, which drives the new pins, so that the router joins the
# buffer to the net at its driver, far below the frozen layers. a net that
# keeps its wiring there may not lose a pin.
set taps 0
set tap_buffer [[ord::get_db] findMaster $eco_tap_buffer]
dict for {name shapes} $frozen_start {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name, which has wire on [join $eco_frozen_layers {, }], was removed"
    }
    set before [dict get $nets_before $name]
    set now [net_pins $net]
    set lost [lmap pin $before { expr {$pin in $now ? [continue] : $pin} }]
    if {[llength $lost]} {
        error "net $name, which has wire on [join $eco_frozen_layers {, }], lost [join $lost {, }]"
    }
    set gained [lmap iterm [$net getITerms] {
        expr {[string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] in $before ? [continue] : $iterm}
    }]
    if {[llength $gained] == 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "net $name gains pins and has no driving cell to tap beside"
    }
    incr taps
    set buffer [odb::dbInst_create $block $tap_buffer ${eco_prefix}_tap_$taps]
    set branch [odb::dbNet_create $block ${eco_prefix}_tap_net_$taps]
    $branch setSigType SIGNAL
    foreach iterm $gained {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm [lindex $eco_tap_pins 0]] connect $net
    [$buffer findITerm [lindex $eco_tap_pins 1]] connect $branch
    $buffer setLocation {*}[centre $driver]
    $buffer setPlacementStatus PLACED
}
global_connect
say "nets with wire on [join $eco_frozen_layers {, }] tapped beside their drivers: $taps"

# places
# the cluster (the new registers and their clock gate) starts at its anchor
# cell, and every other new cell at the centre of the pins that it connects
# to, found a few times over as the new cells settle
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
set anchor [$block findInst $eco_anchor]
if {$anchor eq "NULL"} {
    error "no anchor cell $eco_anchor for the new cells"
}
lassign [centre $anchor] anchor_x anchor_y
set cluster 0
foreach inst $new_cells {
    if {[string match $eco_cluster [$inst getName]]} {
        $inst setLocation $anchor_x $anchor_y
        incr cluster
    }
}

# a new clock gate takes the cell that the tree gave its anchor, which
# drives a register group of the same size
set gate_master [$anchor getMaster]
foreach inst $new_cells {
    if {[string match $eco_cluster [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        say "[$inst getName] takes [$gate_master getName], as its anchor has it"
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        if {[string match $eco_cluster [$inst getName]] || [string match ${eco_prefix}_tap_* [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [centre [$other getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
        }
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
say "new cells: [llength $new_cells], $cluster of them at $eco_anchor"

# repair
# the new nets and those that gained pins get buffers for slew, capacitance
# and length, with every other released net, those with wire on the frozen
# layers and every released cell kept from the repair, on the placement's
# estimate
set kept_objects {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [$net isDoNotTouch]} continue
    if {[dict exists $frozen_start $name] || [dict get $nets_before $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend kept_objects $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_objects $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
foreach object $kept_objects {
    $object setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend repaired $inst
    }
}
set new_cells [concat $new_cells $repaired]
say "buffers from the repair of the new nets: [llength $repaired]"

# a site to either side of a new cell leaves its pins and its neighbours'
# room to be reached
set_placement_padding -instances $new_cells -left $eco_padding -right $eco_padding
detailed_placement
step_done "placement"

# a new cell's pins need room on M2 and V1 above it, so a held net with
# wire there is routed again too, and listed
proc nets_over {insts} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    nets_in $boxes
}

proc nets_in {boxes} {
    global block
    set bins [file_rects [lmap box $boxes { linsert $box 0 M2 }]]
    set found {}
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ne "M2"} {
                continue
            }
            set hit 0
            foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                               [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] {
                if {[node_on $bins "M2,$x,$y"]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                dict set found [$net getName] 1
                break
            }
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return [dict keys $found]
}

# clock nets keep their wire, since a clock net routed again moves the
# arrival at every register that it clocks
proc clear_over {insts} {
    global block frozen_start routed_pins
    set cleared 0
    foreach name [nets_over $insts] {
        if {[dict exists $frozen_start $name]} continue
        if {[string match clknet_* $name] || [[$block findNet $name] getSigType] eq "CLOCK"} continue
        odb::dbWire_destroy [[$block findNet $name] getWire]
        incr cleared
    }
    return $cleared
}

say "held nets over the new cells, routed again: [clear_over $new_cells]"

# routing
# every net whose pins differ from those it was last routed with, or that
# lost its wire in the netlist update, is routed again on the layers of the
# change with every other net held. a net with wire on the frozen layers
# gets its start wire back, pruned to its present pins, and is routed on in
# a pass of its own with the block's top layer, since the router routes a
# net with wire above its top layer anew. every such net must keep its
# shapes on the frozen layers.
set routed_pins $nets_before
set routed_all {}

proc route_pass {names top round} {
    global block eco_layers build_dir frozen_start
    set bottom [lindex [split $eco_layers -] 0]
    for {set attempt 1} {1} {incr attempt} {
        set held [hold_nets $block $names]
        set parked {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $names [$net getName]]} {
                $net setSpecial
                lappend parked $net
            }
        }
        set_routing_layers -signal $eco_layers -clock $eco_layers
        global_route -congestion_report_file $build_dir/reports/functional_eco_congestion.rpt
        set failed [catch {detailed_route -output_drc $build_dir/reports/functional_eco_route_drc.rpt -verbose 1 \
                               -bottom_routing_layer $bottom -top_routing_layer $top} message]
        foreach net $parked {
            $net clearSpecial
        }
        release_nets $held
        set blocking {}
        if {!$failed} {
            # nets of the router's remaining violations are routed again
            # together, held neighbours among them
            set file [open $build_dir/reports/functional_eco_route_drc.rpt]
            set text [read $file]
            close $file
            foreach {- pair} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
                foreach source $pair {
                    if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
                        dict set blocking $name 1
                    }
                }
            }
            set spots {}
            set reach [expr {$attempt * 1000}]
            foreach {- x1 y1 x2 y2} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
                lappend spots [list [expr {round($x1 * 1000) - $reach}] [expr {round($y1 * 1000) - $reach}] \
                                   [expr {round($x2 * 1000) + $reach}] [expr {round($y2 * 1000) + $reach}]]
            }
            if {[llength $spots]} {
                foreach name [nets_in $spots] {
                    dict set blocking $name 1
                }
            }
            foreach name [dict keys $blocking] {
                if {[dict exists $frozen_start $name] && ![dict exists $names $name]} {
                    dict unset blocking $name
                }
            }
            if {[dict size $blocking] == 0} {
                return $names
            }
            if {$attempt > 3} {
                error "functional change route, round $round: violations stay on [join [dict keys $blocking] {, }]"
            }
            say "route round $round: violations remain on [join [dict keys $blocking] {, }], which are routed again"
            foreach name [dict keys $blocking] {
                dict set names $name 1
                set net [$block findNet $name]
                if {![dict exists $frozen_start $name] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            continue
        }
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trim $word {'",;:()}]
            set net [$block findNet $word]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $names $word]} {
                dict set blocking $word 1
            }
        }
        if {$attempt > 2 || [dict size $blocking] == 0} {
            error "functional change route, round $round: $message"
        }
        say "route round $round: the router stopped on [join [dict keys $blocking] {, }], which are routed again too"
        foreach name [dict keys $blocking] {
            dict set names $name 1
            if {![dict exists $frozen_start $name]} {
                odb::dbWire_destroy [[$block findNet $name] getWire]
            }
        }
    }
}

proc route_changes {round} {
    global block routed_pins routed_all saved_wires frozen_start eco_layers signal_layers eco_frozen_layers
    set low {}
    set high {}
    set restored 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [net_pins $net]
        if {[llength $pins] < 2} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && [dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} continue
        if {[dict exists $saved_wires $name]} {
            if {$wire eq "NULL"} {
                encode_atoms $net [dict get $saved_wires $name]
                incr restored
            }
            prune_wire $net
            dict set high $name 1
        } else {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set low $name 1
        }
    }
    set routed {}
    if {[dict size $high]} {
        set routed [dict merge $routed [route_pass $high [lindex [split $signal_layers -] 1] $round]]
    }
    if {[dict size $low]} {
        set routed [dict merge $routed [route_pass $low [lindex [split $eco_layers -] 1] $round]]
    }
    set routed_all [dict merge $routed_all $routed]
    dict for {name shapes} $frozen_start {
        set net [$block findNet $name]
        if {$net ne "NULL" && [wire_atoms_on $net $eco_frozen_layers] ne $shapes} {
            set now [wire_atoms_on $net $eco_frozen_layers]
            set lost [lmap atom $shapes { expr {$atom in $now ? [continue] : $atom} }]
            set gained [lmap atom $now { expr {$atom in $shapes ? [continue] : $atom} }]
            error "functional change route, round $round: net $name changed on [join $eco_frozen_layers {, }]: lost [llength $lost] shapes, such as [lindex $lost 0], gained [llength $gained], such as [lindex $gained 0]"
        }
    }
    foreach name [dict keys $routed] {
        if {![dict exists $frozen_start $name] && [llength [wire_atoms_on [$block findNet $name] $eco_frozen_layers]]} {
            error "functional change route, round $round: net $name gained wire on [join $eco_frozen_layers {, }]"
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set routed_pins [$net getName] [net_pins $net]
        }
    }
    say [format "route round %d: %d nets routed, %d of them with wire on %s (%d given their start wire back)" $round \
             [dict size $routed] [dict size $high] [join $eco_frozen_layers {, }] $restored]
}

route_changes 1
step_done "route"

# changed nets and ends
# a net is changed when it is new or its pins differ from the start's, and
# the ends are those of every path through a changed net
proc changed_nets {} {
    global block nets_before routed_all
    set changed $routed_all
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

proc removed_nets {} {
    global block nets_before
    set removed {}
    foreach name [dict keys $nets_before] {
        if {[$block findNet $name] eq "NULL"} {
            lappend removed $name
        }
    }
    return $removed
}

proc changed_ends {nets} {
    global corners
    set ends {}
    set objects [get_nets [lmap name [dict keys $nets] { exact $name }]]
    foreach view_corner $corners {
        foreach side {min max} {
            foreach path [find_timing_paths -through $objects -path_delay $side -corner $view_corner \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set name [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                set key [list $view_corner $side]
                if {![dict exists $ends $name $key] || $slack < [dict get $ends $name $key]} {
                    dict set ends $name $key $slack
                }
            }
        }
    }
    return $ends
}

proc worst_side {slacks side} {
    global corners
    set worst 1e30
    foreach view_corner $corners {
        set key [list $view_corner $side]
        if {[dict exists $slacks $key]} {
            set worst [expr {min($worst, [dict get $slacks $key])}]
        }
    }
    return $worst
}

proc read_extracted {} {
    global build_dir platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/functional_eco.spef
    foreach view_corner $corners {
        read_spef -corner $view_corner $build_dir/functional_eco.spef
    }
}

# hold padding
# a changed end under the hold margin gets a hold buffer in front of its pin,
# a round at a time, placed and routed like the change. an end that was as
# far under the margin before the change is left as it was, and so is an
# end whose setup slack cannot pay for the buffer.
set hold_buffer [lindex $hold_cells 1]
set hold_added 0
for {set round 1} {1} {incr round} {
    read_extracted
    set changed [changed_nets]
    set ends [changed_ends $changed]
    step_done "extraction and timing, round $round"
    if {$round > $hold_rounds} break
    set padded 0
    set buffers {}
    dict for {name slacks} $ends {
        set hold [worst_side $slacks min]
        if {$hold >= $hold_margin - 0.05} continue
        if {[dict exists $hold_before $name] && [dict get $hold_before $name] <= $hold + 0.5} continue
        set setup [worst_side $slacks max]
        if {$setup < $hold_buffer_setup_reserve} {
            say [format "hold round %d: %s is %.1f ps under the margin, but its setup slack of %.1f ps cannot pay for a buffer" \
                     $round $name [expr {$hold_margin - $hold}] $setup]
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            say [format "hold round %d: %s is %.1f ps under the margin and is a port" $round $name [expr {$hold_margin - $hold}]]
            continue
        }

        # a buffer in front of a sink of a net with frozen wire makes the
        # router cut that wire anew, so such an end keeps its slack
        if {[llength [wire_atoms_on [$iterm getNet] $eco_frozen_layers]]} {
            say [format "hold round %d: %s is %.1f ps under the margin, but its net has wire on %s" \
                     $round $name [expr {$hold_margin - $hold}] [join $eco_frozen_layers {, }]]
            continue
        }
        incr hold_added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer] ${eco_prefix}_hold_$hold_added]
        set net [odb::dbNet_create $block ${eco_prefix}_hold_net_$hold_added]
        $net setSigType SIGNAL
        set old [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [centre [$iterm getInst]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        say [format "hold round %d: %s at %.1f ps gets %s" $round $name $hold [$buffer getName]]
        incr padded
    }
    if {$padded == 0} break
    global_connect
    set_placement_padding -instances $buffers -left $eco_padding -right $eco_padding
    detailed_placement
    say "held nets over the hold buffers, routed again: [clear_over $buffers]"
    route_changes [expr {$round + 1}]
    step_done "hold padding and route, round $round"
}

# released cells go back to their status, the session ends and the fillers
# come back
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/functional_eco_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} continue
    incr markers [$category getMarkerCount]
}
step_done "fill and design rules"

# report
say ""
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    if {![dict exists $cells_before $name]} {
        dict lappend added [regsub {_ASAP7_75t_[A-Z]+$} $master {}] $name
        continue
    }
    lassign [dict get $cells_before $name] master_before x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
    if {$master ne $master_before} {
        lappend resized $name
    }
}
set removed {}
dict for {name state} $cells_before {
    if {[lindex $state 0] in $fill_cells} continue
    if {[$block findInst $name] eq "NULL"} {
        lappend removed [list $name [lindex $state 0]]
    }
}
set added_count 0
set kinds {}
dict for {kind names} $added {
    incr added_count [llength $names]
    lappend kinds "$kind [llength $names]"
}
say "cells added: $added_count ([join [lsort $kinds] {, }])"
say "cells removed: [llength $removed]"
say "cells moved: [llength $moved]"
say "cells resized: [llength $resized]"
say "hold buffers added: $hold_added"
set gone_nets [removed_nets]
say "nets routed again or new: [dict size $changed], removed: [llength $gone_nets]"
set wire_after [layer_totals]
set by_layer {}
foreach layer [lsort [dict keys [dict merge $wire_before $wire_after]]] {
    set before [expr {[dict exists $wire_before $layer] ? [dict get $wire_before $layer] : 0}]
    set after [expr {[dict exists $wire_after $layer] ? [dict get $wire_after $layer] : 0}]
    if {$before == $after} continue
    lappend by_layer [expr {[string match M* $layer] ? [format "%s %+.1f um" $layer [um [expr {$after - $before}]]] \
                                : [format "%s %+d" $layer [expr {$after - $before}]]}]
}
say "wire and vias added by layer: [join $by_layer {, }]"

say ""
say "changed ends (worst slack in ps)"
set negative 0
set margin_misses 0
foreach name [lsort [dict keys $ends]] {
    set slacks [dict get $ends $name]
    set fields {}
    foreach view_corner $corners {
        foreach side {max min} {
            set key [list $view_corner $side]
            lappend fields [expr {[dict exists $slacks $key] ? [format "%s %s %.1f" $view_corner [dict get {max setup min hold} $side] [dict get $slacks $key]] : "-"}]
        }
    }
    set hold [worst_side $slacks min]
    set setup [worst_side $slacks max]
    set note ""
    if {$hold < 0 || $setup < 0} {
        incr negative
        set note ", NEGATIVE"
    } elseif {$hold < $hold_margin - 0.05} {
        incr margin_misses
        set note [expr {[dict exists $hold_before $name] ? ", under the margin as before ([format %.1f [dict get $hold_before $name]] ps)" : ", under the margin"}]
    }
    say "  $name: [join $fields {, }]$note"
}
foreach view_corner $corners {
    lassign [dict get $timing_before $view_corner] setup_start hold_start
    say [format "block at %s: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $view_corner $setup_start \
             [worst_slack -max -corner $view_corner] $hold_start [worst_slack -min -corner $view_corner]]
}
say "changed ends: [dict size $ends], under the hold margin: $margin_misses, negative: $negative"
say "design rule markers: $markers"
say [format "stage: %.1f s from the start database to this report" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# written lists
set file [open $build_dir/functional_eco_nets.txt w]
puts $file [join [lsort [concat [dict keys $changed] $gone_nets]] "\n"]
close $file
set file [open $build_dir/functional_eco_removed.txt w]
puts $file [join [lsort -index 0 $removed] "\n"]
close $file
set file [open $build_dir/functional_eco_added.txt w]
dict for {kind names} $added {
    foreach name $names {
        puts $file "$name $kind"
    }
}
close $file
close $report

if {[llength $moved]} {
    error "the change moved [llength $moved] released cells, such as [lindex $moved 0]"
}
if {[llength $resized]} {
    error "the change resized [llength $resized] released cells, such as [lindex $resized 0]"
}
if {$negative} {
    error "$negative changed ends have negative slack"
}
if {$markers} {
    error "the change leaves $markers design rule markers, listed in $build_dir/reports/functional_eco_drc.rpt"
}

check_srams_legal
check_supplies
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v
