source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_eco_procs.tcl]
stage_hook metal_eco
set ::clock_tree_built 1
set stage_start [clock milliseconds]
set step_start $stage_start
set start_dir $::env(ECO_START)
set change_file $::env(ECO_CHANGES)

read_db $start_dir/final.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/metal_eco.rpt w]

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

say "metal-only change [file tail $change_file] on [file normalize $start_dir]/final.odb"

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
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
step_done "start timing"

# change file
# it runs in a safe interpreter that knows only the commands of a change
set changes {}
set listed_spares {}
proc record_change {command args} {
    global changes listed_spares
    if {$command eq "used_spare"} {
        lappend listed_spares [list used_spare {*}$args]
    } else {
        lappend changes [list $command {*}$args]
    }
}
set reader [interp create -safe]
foreach command {net gate flop reconnect disconnect tie used_spare} {
    $reader alias $command record_change $command
}
if {[catch {$reader invokehidden source [file normalize $change_file]} message]} {
    error "$change_file: $message"
}
interp delete $reader

# spare functions
# each function of a change is one spare or a fixed decomposition onto the
# spare functions. a part is {suffix function pin map}, where a pin maps to
# a pin of the change or to an inner net (~n or ~s).
set spare_function_pins {
    INV {A Y} BUF {A Y} NAND2 {A B Y} NOR2 {A B Y} XOR2 {A B Y} AO22 {A1 A2 B1 B2 Y}
    AOI21 {A1 A2 B Y} OAI21 {A1 A2 B Y} HB {A Y} TIEHI {H} DFF {D QN}
}
set decompositions {
    AND2 {{nand2 NAND2 {A A B B Y ~n}} {inv INV {A ~n Y Y}}}
    OR2 {{nor2 NOR2 {A A B B Y ~n}} {inv INV {A ~n Y Y}}}
    XNOR2 {{xor2 XOR2 {A A B B Y ~n}} {inv INV {A ~n Y Y}}}
    AO21 {{aoi21 AOI21 {A1 A1 A2 A2 B B Y ~n}} {inv INV {A ~n Y Y}}}
    OA21 {{oai21 OAI21 {A1 A1 A2 A2 B B Y ~n}} {inv INV {A ~n Y Y}}}
    AOI22 {{ao22 AO22 {A1 A1 A2 A2 B1 B1 B2 B2 Y ~n}} {inv INV {A ~n Y Y}}}
    MUX2 {{inv INV {A S Y ~s}} {ao22 AO22 {A1 A A2 ~s B1 B B2 S Y Y}}}
}
set spare_outputs {Y H L QN}

proc spare_function {inst} {
    global spare_masters
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
    dict for {function master} $spare_masters {
        if {$master eq $base} {
            return $function
        }
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [spare_function [$iterm getInst]] eq "TIELO"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a spare gate is free while its output drives nothing, and a spare flop
# while its data input is tied
set used {}
proc spare_is_free {inst function} {
    global used spare_outputs
    if {[dict exists $used [$inst getName]]} {
        return 0
    }
    if {$function eq "DFF"} {
        return [expr {[tie_driver [[$inst findITerm D] getNet]] ne ""}]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $spare_outputs} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    set function [spare_function $inst]
    if {$function ne ""} {
        dict lappend spares $function $inst
    }
}
set inventory {}
dict for {function list} $spares {
    set free [llength [lmap inst $list { expr {[spare_is_free $inst $function] ? $inst : [continue]} }]]
    lappend inventory "$function $free/[llength $list]"
}
say "spares free before the change: [expr {[llength $inventory] ? [join $inventory {, }] : {none}}]"

proc nearest_spare {function x y {clock ""}} {
    global spares
    set best ""
    set best_distance 1e30
    if {![dict exists $spares $function]} {
        return ""
    }
    foreach inst [dict get $spares $function] {
        if {![spare_is_free $inst $function]} continue
        if {$clock ne "" && [spare_clock $inst] ne $clock} continue
        lassign [inst_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# the timer reads brackets in a name as a pattern
proc exact {name} {
    string map {[ \\[ ] \\]} $name
}

proc spare_clock {inst} {
    set clocks [get_property [get_pins [exact [$inst getName]]/CLK] clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    get_name [lindex $clocks 0]
}

# parts of the change
set declared {}
set parts {}
set registers {}
set edits {}
foreach change $changes {
    set arguments [lassign $change command]
    switch $command {
        net {
            lassign $arguments name
            if {[$block findNet $name] ne "NULL"} {
                error "$change_file: net $name is declared new but exists"
            }
            dict set declared $name 1
        }
        gate {
            lassign $arguments label function pins
            if {[dict exists $spare_function_pins $function] && $function ni {DFF TIEHI}} {
                set function_pins [dict get $spare_function_pins $function]
                if {[lsort [dict keys $pins]] ne [lsort $function_pins]} {
                    error "$change_file: gate $label needs exactly the pins $function_pins of $function"
                }
                lappend parts [list $label $function $pins]
            } elseif {[dict exists $decompositions $function]} {
                foreach inner [dict get $decompositions $function] {
                    lassign $inner suffix part_function map
                    set part_pins {}
                    foreach {part_pin source} $map {
                        if {[string match ~* $source]} {
                            set net eco_${label}_[string range $source 1 end]
                            dict set declared $net 1
                        } elseif {[dict exists $pins $source]} {
                            set net [dict get $pins $source]
                        } else {
                            error "$change_file: gate $label lacks pin $source of $function"
                        }
                        dict set part_pins $part_pin $net
                    }
                    lappend parts [list $label.$suffix $part_function $part_pins]
                }
            } else {
                error "$change_file: gate $label has no spare function or decomposition for $function"
            }
        }
        flop {
            set pins [lindex $arguments end]
            set label [lindex $arguments 0]
            set options [dict create -register "" -clock ""]
            foreach {option value} [lrange $arguments 1 end-1] {
                if {![dict exists $options $option]} {
                    error "$change_file: flop $label has an unknown option $option"
                }
                dict set options $option $value
            }
            if {[dict get $options -register] eq "" || [dict get $options -clock] eq ""} {
                error "$change_file: flop $label needs -register and -clock"
            }
            if {![dict exists $pins D] || [dict exists $pins Q] == [dict exists $pins QN]} {
                error "$change_file: flop $label needs D and one of Q or QN"
            }
            if {[dict exists $pins Q]} {
                lappend parts [list $label DFF [dict create D [dict get $pins D] QN eco_${label}_n] [dict get $options -clock]]
                lappend parts [list $label.inv INV [dict create A eco_${label}_n Y [dict get $pins Q]]]
                dict set declared eco_${label}_n 1
                dict set registers $label [list [dict get $options -register] Q [dict get $pins Q]]
            } else {
                lappend parts [list $label DFF [dict create D [dict get $pins D] QN [dict get $pins QN]] [dict get $options -clock]]
                dict set registers $label [list [dict get $options -register] QN [dict get $pins QN]]
            }
        }
        reconnect - disconnect - tie {
            lappend edits $change
        }
        default {
            error "$change_file: unknown command $command"
        }
    }
}

# every net that the change names exists or is declared
proc check_net_name {name where} {
    global block declared change_file
    if {![dict exists $declared $name] && [$block findNet $name] eq "NULL"} {
        error "$change_file: $where names net $name, which neither exists nor is declared"
    }
}
foreach part $parts {
    dict for {pin net} [lindex $part 2] {
        check_net_name $net "[lindex $part 0] pin $pin"
    }
}
foreach edit $edits {
    set arguments [lassign $edit command inst_name pin]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "$change_file: $command names $inst_name/$pin, which does not exist"
    }
    if {$command eq "reconnect"} {
        check_net_name [lindex $arguments 0] "reconnect of $inst_name/$pin"
    }
}

# mapping onto spares
# a part goes to the nearest free spare of its function, measured from the
# centroid of the pins that it connects to, those that the change moves onto
# its nets included. parts that reach existing pins are mapped first and the
# rest follow the spares mapped before them.
set mapped {}
set net_alias {}
proc net_anchors {name} {
    global block mapped parts edits
    set points {}
    foreach edit $edits {
        lassign $edit command inst_name pin net
        if {$command eq "reconnect" && $net eq $name} {
            lappend points [iterm_centre [[$block findInst $inst_name] findITerm $pin]]
        }
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            lappend points [iterm_centre $iterm]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach part $parts {
        set label [lindex $part 0]
        if {[dict exists $mapped $label] && $name in [dict values [lindex $part 2]]} {
            lappend points [inst_centre [dict get $mapped $label]]
        }
    }
    return $points
}

proc part_anchor {part} {
    set points {}
    dict for {pin net} [lindex $part 2] {
        lappend points {*}[net_anchors $net]
    }
    if {[llength $points] == 0} {
        return {}
    }
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}] $count
}

proc map_part {part anchor} {
    global used mapped
    lassign $part label function pins clock
    lassign $anchor x y
    set spare [nearest_spare $function $x $y $clock]
    if {$spare eq ""} {
        error "no free spare for $label ($function[expr {$clock ne "" ? " on $clock" : ""}])"
    }
    dict set used [$spare getName] $label
    dict set mapped $label $spare
}

set order {}
set remaining $parts
while {[llength $remaining]} {
    set best ""
    set best_count 0
    foreach part $remaining {
        set anchor [part_anchor $part]
        if {[llength $anchor] && [lindex $anchor 2] > $best_count} {
            set best $part
            set best_count [lindex $anchor 2]
            set best_anchor $anchor
        }
    }
    if {$best eq ""} {
        error "$change_file: parts [join [lmap part $remaining {lindex $part 0}] {, }] connect to nothing that is placed"
    }
    map_part $best $best_anchor
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
}

# the parts mapped first saw none of those after them, so each part is
# mapped again twice with all the others in place
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach part $order {
        set label [lindex $part 0]
        dict unset used [[dict get $mapped $label] getName]
        dict unset mapped $label
        map_part $part [part_anchor $part]
    }
}

set used_lines {}
foreach part $order {
    lassign $part label function pins
    set spare [dict get $mapped $label]
    dict unset mapped $label
    lassign [part_anchor $part] x y
    dict set mapped $label $spare
    lassign [inst_centre $spare] sx sy
    lappend used_lines [list used_spare $label [$spare getName] [[$spare getMaster] getName] \
                            [format %.2f [um [expr {abs($sx - $x) + abs($sy - $y)}]]]]
    if {$function eq "DFF" && [[$spare findITerm QN] getNet] ne "NULL"} {
        dict set net_alias [dict get $pins QN] [[[$spare findITerm QN] getNet] getName]
    }
}
step_done "mapping"

# the list in the change file must be what the stage computed
proc compare_listed {computed listed what} {
    global build_dir change_file
    set file [open $build_dir/used_spares.tcl w]
    puts $file "# spares used, as written by the metal-only change stage"
    foreach line $computed {
        puts $file $line
    }
    close $file
    if {$computed ne $listed} {
        error "$change_file lists other spares than the stage used ($what); the lines are in $build_dir/used_spares.tcl"
    }
}

# connections
# a pin is noted with its old net, so that nets that lose a pin are pruned
# and nets that gain one are routed
set gained {}
set lost {}
proc resolve {name} {
    global net_alias block declared
    if {[dict exists $net_alias $name]} {
        set name [dict get $net_alias $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# spares and their tie nets are kept from the optimiser, which also bars
# edits, so the mark is lifted for the move and set again after it
proc move_pin {iterm net} {
    global gained lost
    set old [$iterm getNet]
    if {$old eq $net} return
    set inst [$iterm getInst]
    set kept [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict lappend lost [$old getName] {*}[iterm_rects $iterm]
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set gained [$net getName] 1
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

foreach part $parts {
    lassign $part label function pins
    set spare [dict get $mapped $label]
    dict for {pin name} $pins {
        if {$function eq "DFF" && $pin eq "QN"} continue
        move_pin [$spare findITerm $pin] [resolve $name]
    }
}
set tiehi 0
foreach edit $edits {
    set arguments [lassign $edit command inst_name pin]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    switch $command {
        reconnect {
            move_pin $iterm [resolve [lindex $arguments 0]]
        }
        disconnect {
            if {![$iterm isOutputSignal]} {
                error "$change_file: disconnect of $inst_name/$pin, an input; tie it instead"
            }
            move_pin $iterm NULL
        }
        tie {
            lassign [iterm_centre $iterm] x y
            if {[lindex $arguments 0] eq "0"} {
                set best_tie ""
                set best_distance 1e30
                foreach inst [expr {[dict exists $spares TIELO] ? [dict get $spares TIELO] : {}}] {
                    lassign [inst_centre $inst] tx ty
                    set net [[$inst findITerm L] getNet]
                    if {$net ne "NULL" && abs($tx - $x) + abs($ty - $y) < $best_distance} {
                        set best_tie $net
                        set best_distance [expr {abs($tx - $x) + abs($ty - $y)}]
                    }
                }
                if {$best_tie eq ""} {
                    error "no spare tie-low net for $inst_name/$pin"
                }
                move_pin $iterm $best_tie
            } else {
                set tie [nearest_spare TIEHI $x $y]
                if {$tie eq ""} {
                    error "no free spare tie-high cell for $inst_name/$pin"
                }
                dict set used [$tie getName] tie:$inst_name/$pin
                set net [odb::dbNet_create $block eco_tiehi_[incr tiehi]]
                move_pin [$tie findITerm H] $net
                move_pin $iterm $net
                lassign [inst_centre $tie] tx ty
                lappend used_lines [list used_spare tie:$inst_name/$pin [$tie getName] [[$tie getMaster] getName] \
                                        [format %.2f [um [expr {abs($tx - $x) + abs($ty - $y)}]]]]
            }
        }
    }
}

# every changed net has one driver, and none with loads is left undriven
proc check_drivers {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1} {
            error "net $name has $drivers drivers after the change"
        }
        if {$drivers == 0 && $loads > 0} {
            error "net $name has loads and no driver after the change"
        }
    }
}
check_drivers [concat [dict keys $gained] [dict keys $lost]]
compare_listed $used_lines [lmap line $listed_spares { expr {[string match hold:* [lindex $line 1]] ? [continue] : $line} }] \
    "gates, flops and ties"
say [format "change: %d parts on spares, %d edits of existing pins, %d nets gain pins, %d lose pins" \
         [llength $parts] [llength $edits] [dict size $gained] [dict size $lost]]
step_done "connections"

# routing
# nets that lose a pin keep their wires less the branches to that pin.
# nets that gain one keep theirs too and are routed on to the new pins,
# with every other net held, on the layers of a metal-only change. the
# router routes a net with wire above its top layer anew, so a net that
# reaches the frozen layers is routed in a pass of its own with the block's
# top layer, its new wiring kept below by the global route. every net that
# the change touched must keep its shapes on the frozen layers, so a pin
# that a net reaches over M7 cannot leave it by a change below M7 alone.
set routed_all {}
set length_before {}
set frozen_before {}
proc note_start {name} {
    global block length_before frozen_before eco_frozen_layers
    if {![dict exists $length_before $name]} {
        set net [$block findNet $name]
        dict set length_before $name [wire_by_layer $net]
        dict set frozen_before $name [wire_atoms_on $net $eco_frozen_layers]
    }
}

# one detailed route of the given nets with every other net held. a pin
# that the router cannot reach past a held neighbour stops the route, and
# that neighbour is then routed too, its wire destroyed unless it reaches
# the frozen layers.
proc route_pass {names top round} {
    global block eco_layers build_dir routed_all frozen_before
    set bottom [lindex [split $eco_layers -] 0]
    for {set attempt 1} {1} {incr attempt} {
        set held [hold_nets $block $names]
        set_routing_layers -signal $eco_layers -clock $eco_layers
        global_route -congestion_report_file $build_dir/reports/metal_eco_congestion.rpt
        set failed [catch {detailed_route -output_drc $build_dir/reports/metal_eco_route_drc.rpt -verbose 1 \
                               -bottom_routing_layer $bottom -top_routing_layer $top} message]
        release_nets $held
        if {!$failed} {
            return $names
        }
        set blocking {}
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trim $word {'",;:()}]
            set net [$block findNet $word]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $names $word]} {
                dict set blocking $word 1
            }
        }
        if {$attempt > 2 || [dict size $blocking] == 0} {
            error "metal-only route, round $round: $message"
        }
        say "route round $round: the router stopped on [join [dict keys $blocking] {, }], which are routed again too"
        foreach name [dict keys $blocking] {
            note_start $name
            dict set names $name 1
            dict set routed_all $name 1
            if {[llength [dict get $frozen_before $name]] == 0} {
                odb::dbWire_destroy [[$block findNet $name] getWire]
            }
        }
    }
}

# nets with wire on the frozen layers are routed on their own with the
# block's top layer, so that the router keeps that wire
proc route_changes {round} {
    global block gained lost eco_layers eco_frozen_layers signal_layers routed_all frozen_before
    set pruned 0
    foreach name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        note_start $name
        incr pruned [prune_wire $net [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]]
    }
    set low {}
    set high {}
    foreach name [dict keys $gained] {
        dict set routed_all $name 1
        if {[llength [dict get $frozen_before $name]]} {
            dict set high $name 1
        } else {
            dict set low $name 1
        }
    }
    set routed {}
    if {[dict size $low]} {
        set routed [dict merge $routed [route_pass $low [lindex [split $eco_layers -] 1] $round]]
    }
    if {[dict size $high]} {
        set routed [dict merge $routed [route_pass $high [lindex [split $signal_layers -] 1] $round]]
    }
    dict for {name shapes} $frozen_before {
        if {[wire_atoms_on [$block findNet $name] $eco_frozen_layers] ne $shapes} {
            error "metal-only route, round $round: net $name changed on [join $eco_frozen_layers {, }]"
        }
    }
    say [format "route round %d: %d shapes pruned, %d nets routed, %d of them with wire on %s" $round $pruned \
             [dict size $routed] [dict size $high] [join $eco_frozen_layers {, }]]
    set gained {}
    set lost {}
}

route_changes 1
step_done "route"

# extraction and timing of the changed ends
# the ends are those of every path through a net that the change touched,
# timed on the stage's own extraction with the rules of the flow
set touched {}
proc time_changed_ends {} {
    global platform_dir build_dir corners touched
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/metal_eco.spef
    foreach view_corner $corners {
        read_spef -corner $view_corner $build_dir/metal_eco.spef
    }
    set nets [get_nets [lmap name [dict keys $touched] { exact $name }]]
    set ends {}
    foreach view_corner $corners {
        foreach side {min max} {
            foreach path [find_timing_paths -through $nets -path_delay $side -corner $view_corner \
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

proc worst_of {ends side} {
    global corners
    set worst {}
    dict for {name slacks} $ends {
        foreach view_corner $corners {
            set key [list $view_corner $side]
            if {[dict exists $slacks $key]} {
                set slack [dict get $slacks $key]
                if {![dict exists $worst $view_corner] || $slack < [lindex [dict get $worst $view_corner] 0]} {
                    dict set worst $view_corner [list $slack $name]
                }
            }
        }
    }
    return $worst
}

proc end_hold {slacks} {
    global corners
    set hold 1e30
    foreach view_corner $corners {
        set key [list $view_corner min]
        if {[dict exists $slacks $key]} {
            set hold [expr {min($hold, [dict get $slacks $key])}]
        }
    }
    return $hold
}

proc end_setup {slacks} {
    global corners
    set setup 1e30
    foreach view_corner $corners {
        set key [list $view_corner max]
        if {[dict exists $slacks $key]} {
            set setup [expr {min($setup, [dict get $slacks $key])}]
        }
    }
    return $setup
}

foreach name [dict keys $routed_all] {
    dict set touched $name 1
}
foreach name [dict keys $length_before] {
    dict set touched $name 1
}

# hold padding
# a changed end under the hold margin gets the nearest free spare hold
# buffer in front of its pin, a round at a time. an end that was as far
# under the margin before the change is left as it was, and so is an end
# whose setup slack cannot pay for the buffer.
set hold_buffers 0
set hold_lines {}
for {set round 1} {1} {incr round} {
    set ends [time_changed_ends]
    step_done "extraction and timing, round $round"
    if {$round > $hold_rounds} break
    set padded 0
    dict for {name slacks} $ends {
        set hold [end_hold $slacks]
        if {$hold >= $hold_margin - 0.05} continue
        if {[dict exists $hold_before $name] && [dict get $hold_before $name] <= $hold + 0.5} {
            continue
        }
        set setup [end_setup $slacks]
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
        lassign [iterm_centre $iterm] x y
        set buffer [nearest_spare HB $x $y]
        if {$buffer eq ""} {
            error "no free spare hold buffer for $name"
        }
        dict set used [$buffer getName] hold:$name
        set old [$iterm getNet]
        set net [odb::dbNet_create $block eco_hold_[incr hold_buffers]]
        $net setSigType SIGNAL
        move_pin [$buffer findITerm A] $old
        move_pin [$buffer findITerm Y] $net
        move_pin $iterm $net
        dict set touched [$net getName] 1
        dict set touched [$old getName] 1
        lassign [inst_centre $buffer] bx by
        lappend hold_lines [list used_spare hold:$name [$buffer getName] [[$buffer getMaster] getName] \
                                [format %.2f [um [expr {abs($bx - $x) + abs($by - $y)}]]]]
        say [format "hold round %d: %s at %.1f ps gets %s" $round $name $hold [$buffer getName]]
        incr padded
    }
    if {$padded == 0} break
    check_drivers [concat [dict keys $gained] [dict keys $lost]]
    route_changes [expr {$round + 1}]
    step_done "hold padding and route, round $round"
}
set used_lines [concat $used_lines $hold_lines]

# restore the layers of the whole block for the steps after this one
set_routing_layers -signal $signal_layers -clock $clock_layers

# design rules of the router's checker over the whole block, which the
# base layout meets with no marker
drt::check_drc -output_file $build_dir/reports/metal_eco_drc.rpt
# global routing keeps its congestion markers in the database under a
# category of its own, and those are no design rule markers
set markers 0
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} continue
    incr markers [$category getMarkerCount]
}
step_done "design rules"

# report
say ""
say "spares used (label, instance, cell, distance in um from the centroid of the pins it connects to)"
foreach line $used_lines {
    say "  [lrange $line 1 end]"
}
dict for {label register} $registers {
    lassign $register rtl_name output net
    say "  register $rtl_name is $label ([[dict get $mapped $label] getName]), read at $output on net [[resolve $net] getName]"
}

say ""
say "nets routed or pruned (net: wire before -> after in um, vias before -> after)"
set added_total 0
set layer_totals {}
foreach name [lsort [dict keys $length_before]] {
    set net [$block findNet $name]
    set before [dict get $length_before $name]
    set after [wire_by_layer $net]
    set wire_before 0
    set wire_after 0
    set vias_before 0
    set vias_after 0
    foreach {layer amount} $before {
        if {[string match M* $layer]} {
            incr wire_before $amount
        } else {
            incr vias_before $amount
        }
        dict incr layer_totals $layer [expr {-$amount}]
    }
    foreach {layer amount} $after {
        if {[string match M* $layer]} {
            incr wire_after $amount
        } else {
            incr vias_after $amount
        }
        dict incr layer_totals $layer $amount
    }
    incr added_total [expr {$wire_after - $wire_before}]
    say [format "  %s: %.2f -> %.2f, %d -> %d" $name [um $wire_before] [um $wire_after] $vias_before $vias_after]
}
say [format "nets rerouted: %d, pruned only: %d, wire added: %.2f um" [dict size $routed_all] \
         [expr {[dict size $length_before] - [dict size $routed_all]}] [um $added_total]]
set by_layer {}
foreach layer [lsort [dict keys $layer_totals]] {
    set amount [dict get $layer_totals $layer]
    lappend by_layer [expr {[string match M* $layer] ? [format "%s %+.2f um" $layer [um $amount]] : [format "%s %+d" $layer $amount]}]
}
say "change by layer: [join $by_layer {, }]"

say ""
say "changed ends (worst slack in ps)"
set margin_misses 0
set negative 0
foreach name [lsort [dict keys $ends]] {
    set slacks [dict get $ends $name]
    set fields {}
    foreach view_corner $corners {
        foreach side {max min} {
            set key [list $view_corner $side]
            lappend fields [expr {[dict exists $slacks $key] ? [format "%s %s %.1f" $view_corner [dict get {max setup min hold} $side] [dict get $slacks $key]] : "-"}]
        }
    }
    set hold [end_hold $slacks]
    set setup [end_setup $slacks]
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
dict for {view_corner worst} [worst_of $ends max] {
    say [format "worst setup of changed ends at %s: %.1f ps (%s)" $view_corner {*}$worst]
}
dict for {view_corner worst} [worst_of $ends min] {
    say [format "worst hold of changed ends at %s: %.1f ps (%s)" $view_corner {*}$worst]
}
foreach view_corner $corners {
    lassign [dict get $timing_before $view_corner] setup_before hold_before_block
    say [format "block at %s: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" $view_corner $setup_before \
             [worst_slack -max -corner $view_corner] $hold_before_block [worst_slack -min -corner $view_corner]]
}
say "changed ends under the hold margin: $margin_misses"
say "hold buffers taken from the spares: $hold_buffers"

# cells stay where they were
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr cells_changed
    }
}
set cells_changed [expr {$cells_changed + [dict size $cells_before] - [llength [$block getInsts]]}]
say "cells added, removed, moved or changed: $cells_changed"
say "design rule markers: $markers"
step_done "report"
say [format "stage: %.1f s from the start database to this report" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# written lists
set file [open $build_dir/metal_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $build_dir/metal_eco_ends.txt w]
puts $file [join [lsort [dict keys $ends]] "\n"]
close $file
set file [open $build_dir/registers.txt w]
dict for {label register} $registers {
    lassign $register rtl_name output net
    puts $file "$rtl_name [[dict get $mapped $label] getName] $output [[resolve $net] getName]"
}
close $file

close $report
compare_listed $used_lines $listed_spares "with hold buffers"
if {$cells_changed} {
    error "the change added, removed, moved or changed $cells_changed cells"
}
if {$negative} {
    error "$negative changed ends have negative slack"
}
if {$markers} {
    error "the change leaves $markers design rule markers, listed in $build_dir/reports/metal_eco_drc.rpt"
}

check_srams_legal
check_supplies
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v
