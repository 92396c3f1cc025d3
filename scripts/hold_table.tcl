set view $::env(VIEW)
set flow_dir [file join [file dirname [info script]] .. flow]

# the flow view: a stage of the flow with both repair corners in one
# session, on the estimates that its repair takes. the clock tree stage
# estimates clock wires on the layers of the tree, and the global route stage
# takes its routes.
if {$view eq "flow"} {
    source $flow_dir/setup.tcl
    set ::clock_tree_built 1
    set stage $::env(STAGE)
    load_stage $stage
    set_propagated_clock [all_clocks]
    switch $::env(ESTIMATE) {
        placement {
            set_wire_rc -clock -layers $clock_wire_layers
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        default {
            error "no estimate $::env(ESTIMATE)"
        }
    }
    set margin $hold_margin
    set parasitics "$::env(ESTIMATE) estimates"
} else {
    # the sign-off view: the routed DEF with one corner and its extracted
    # parasitics in a session of its own
    source $flow_dir/settings.tcl
    set_thread_count $threads
    source $flow_dir/lefs.tcl
    set corner $::env(CORNER)
    set corners [list $corner]
    foreach flavor $cell_flavors {
        set vt [dict get {L LVT SL SLVT R RVT} $flavor]
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                           SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach master $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
    set stage final
    set margin 0
    set parasitics extracted
}
set block [ord::get_db_block]

# netlist queries
proc plain_name {name} {
    string map {\\ ""} $name
}

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[plain_name [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }
}

# hold buffers are the kit's HB cells, and cells that a repair named as hold
# buffers and later sized to a plain buffer
proc hold_buffer {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^(eco_)?hold[0-9]+$} [$inst getName]]}
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name [$inst getName]] $inst
}

# hold buffer chains
# each chain starts at a buffer whose driver is no hold buffer, and is
# followed through hold buffers to the pins that they feed
proc trace_chains {} {
    upvar #0 block block
    set ends [dict create]
    foreach inst [$block getInsts] {
        if {![hold_buffer $inst]} continue
        set input [lindex [signal_inputs $inst] 0]
        set root [expr {[$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
        if {$root ne "" && ![string match *dbBTerm* $root] && [hold_buffer [$root getInst]]} continue
        set root_name [expr {$root eq "" ? "undriven" : [pin_name $root]}]
        set root_cell [expr {$root eq "" || [string match *dbBTerm* $root] ? "port" : [[[$root getInst] getMaster] getName]}]
        set queue [list [list $inst [list [plain_name [$inst getName]]]]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item buffer cells
            set net [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set sink [$iterm getInst]
                if {[hold_buffer $sink]} {
                    lappend queue [list $sink [concat $cells [list [plain_name [$sink getName]]]]]
                } else {
                    dict set ends [pin_name $iterm] [list [[$sink getMaster] getName] [[$iterm getMTerm] getName] $root_name $root_cell $cells]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set ends [$bterm getName] [list port [$bterm getName] $root_name $root_cell $cells]
                }
            }
        }
    }
    return $ends
}

proc end_kind {cell pin root root_cell} {
    set flop [expr {[string match {*DFF*} $cell] || [string match {SDF*} $cell]}]
    if {[string match SDF* $cell] && $pin eq "SI"} {
        if {[string match SDF* $root_cell] && [regexp {/QN?$} $root]} {
            return [list scan-in "previous flop of the chain"]
        }
        return [list other "scan-in from [expr {$root_cell eq "port" ? "a port" : "a buffer ($root_cell)"}]"]
    }
    if {$flop && $pin eq "D"} {
        return [list "functional D" $cell]
    }
    if {$cell eq "port"} {
        return [list other "output port"]
    }
    if {[[[ord::get_db] findMaster $cell] isBlock]} {
        return [list other "SRAM input ([regsub {\[[0-9]+\]$} $pin {}])"]
    }
    return [list other "gate input ($cell $pin)"]
}

set traced [trace_chains]
set traced_cells [dict create]
set traced_hb 0
dict for {end facts} $traced {
    foreach cell [lindex $facts 4] {
        if {![dict exists $traced_cells $cell] && [string match HB* [[[dict get $instances $cell] getMaster] getName]]} {
            incr traced_hb
        }
        dict set traced_cells $cell 1
    }
}
puts [format "hold table: %d ends behind %d hold buffers (%d of them HB cells) in %s" \
    [dict size $traced] [dict size $traced_cells] $traced_hb $stage]

if {[info exists ::env(BUFFERS)] && $::env(BUFFERS) ne ""} {
    set served [dict create]
    dict for {end facts} $traced {
        foreach cell [lindex $facts 4] {
            dict lappend served $cell $end
        }
    }
    set file [open $::env(BUFFERS) w]
    puts $file [join {cell master ends} \t]
    dict for {cell ends_served} $served {
        puts $file [join [list $cell [[[dict get $instances $cell] getMaster] getName] [join $ends_served ,]] \t]
    }
    close $file
}

# ends to time
# another view's table may name the ends, so that both views time the same
# pins. this view then adds how many hold buffers stand before each end here.
set ends [dict create]
if {[info exists ::env(ENDS)] && $::env(ENDS) ne ""} {
    set file [open $::env(ENDS)]
    set header [split [gets $file] \t]
    while {[gets $file line] >= 0} {
        set row [dict create {*}[concat {*}[lmap key $header value [split $line \t] { list $key $value }]]]
        set end [dict get $row end]
        if {[dict exists $ends $end]} continue
        dict set ends $end [lmap key {end_cell end_pin root root_cell cells} { dict get $row $key }]
    }
    close $file
} else {
    dict for {end facts} $traced {
        dict set ends $end [lreplace $facts 4 4 [join [lindex $facts 4] ,]]
    }
}

# clock tree queries
# a clock pin's drivers from its own net up to the port, each with its cell
set clock_chains [dict create]
proc clock_chain {net} {
    upvar #0 clock_chains clock_chains
    if {[dict exists $clock_chains $net]} {
        return [dict get $clock_chains $net]
    }
    set driver [net_driver $net]
    set chain {}
    if {$driver ne "" && [string match *dbBTerm* $driver]} {
        set chain [list [list [$driver getName] port]]
    } elseif {$driver ne ""} {
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        set chain [list [list [pin_name $driver] $cell]]
        set inputs [expr {[string match ICG* $cell] ? [list [$inst findITerm CLK]] : [signal_inputs $inst]}]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set chain [concat $chain [clock_chain [[lindex $inputs 0] getNet]]]
        }
    }
    dict set clock_chains $net $chain
    return $chain
}

proc clock_pin {inst_name} {
    upvar #0 instances instances
    if {![dict exists $instances $inst_name]} {
        return ""
    }
    foreach iterm [[dict get $instances $inst_name] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# leaf buffer, clock gate and driver chain of a register's clock pin
proc clock_facts {iterm} {
    set chain [clock_chain [$iterm getNet]]
    set leaf [lindex [split [lindex $chain 0 0] /] 0]
    set gate none
    foreach link $chain {
        if {[string match ICG* [lindex $link 1]]} {
            set gate [lindex [split [lindex $link 0] /] 0]
            break
        }
    }
    list $leaf $gate [lmap link $chain { lindex $link 0 }]
}

proc instance_of {pin} {
    set parts [split $pin /]
    expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] /] : ""}
}

proc sharing_of {launch_clock capture_clock} {
    if {$launch_clock eq "" || $capture_clock eq ""} {
        return "port or other launch"
    }
    lassign [clock_facts $launch_clock] launch_leaf launch_gate
    lassign [clock_facts $capture_clock] capture_leaf capture_gate
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    }
    if {$launch_gate eq $capture_gate} {
        return "same gate, other leaf"
    }
    return "other gate"
}

# every scan hop from one flop's output to the next flop's scan input, with
# or without hold buffers between them
if {[info exists ::env(HOPS)] && $::env(HOPS) ne ""} {
    set file [open $::env(HOPS) w]
    puts $file [join {end launch buffers sharing} \t]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
        set buffers 0
        set driver [net_driver [$scan_in getNet]]
        while {$driver ne "" && ![string match *dbBTerm* $driver] && [hold_buffer [$driver getInst]]} {
            incr buffers
            set driver [net_driver [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
        }
        if {$driver eq "" || [string match *dbBTerm* $driver]} continue
        set launch [$driver getInst]
        if {![string match SDF* [[$launch getMaster] getName]]} continue
        set sharing [sharing_of [clock_pin [plain_name [$launch getName]]] [clock_pin [plain_name [$inst getName]]]]
        puts $file [join [list [pin_name $scan_in] [pin_name $driver] $buffers $sharing] \t]
    }
    close $file
}

# early and late arrival of the rising clock edge at a pin
set arrivals [dict create]
proc clock_arrival {pin corner} {
    upvar #0 corners corners arrivals arrivals
    if {[dict exists $arrivals $pin $corner]} {
        return [dict get $arrivals $pin $corner]
    }
    set option [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text [list report_arrival {*}$option -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin: $text"
    }
    dict set arrivals $pin $corner [list $early $late]
    return [list $early $late]
}

proc corner_option {corner} {
    upvar #0 corners corners
    expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}
}

proc end_object {end} {
    if {[instance_of $end] eq ""} {
        return [get_ports -quiet $end]
    }
    get_pins -quiet $end
}

proc in_ps {seconds} {
    expr {$seconds * 1e12}
}

# worst setup path
# the hold buffers on it and the ends that they serve are looked up later
if {[info exists ::env(SETUP_PATH)] && $::env(SETUP_PATH) ne ""} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay max {*}[corner_option [lindex $corners 0]] -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    set file [open $::env(SETUP_PATH) w]
    puts $file [join {corner pin cell arrival slack} \t]
    foreach point [get_property $worst points] {
        set pin [get_full_name [get_property $point pin]]
        set inst [instance_of $pin]
        set cell [expr {$inst eq "" ? "port" : [[[dict get $instances $inst] getMaster] getName]}]
        puts $file [join [list [lindex $corners 0] $pin $cell [format %.3f [get_property $point arrival]] \
            [format %.3f [in_ps [$worst slack]]]] \t]
    }
    close $file
}

# hold paths with derates
# the worst early path to each end, and for a pin that ends no check, the
# worst one through it
set objects {}
dict for {end facts} $ends {
    set object [end_object $end]
    if {$object ne ""} {
        lappend objects $object
    }
}
proc worst_paths {corner objects} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay min -to $objects {*}[corner_option $corner] \
                          -endpoint_path_count 1 -group_path_count 1000000] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $found $end] || [$path_end slack] < [[dict get $found $end] slack]} {
            dict set found $end $path_end
        }
    }
    return $found
}

proc path_facts {path_end} {
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set launch_inst [instance_of $start]
    set launch_clock [expr {$launch_inst eq "" ? "" : [clock_pin $launch_inst]}]
    if {$launch_clock ne "" && [pin_name $launch_clock] eq $start} {
        set points [lrange $points 1 end]
    }
    set check [get_full_name [get_property $path_end endpoint]]
    dict create check $check start $start launch_clock $launch_clock capture_clock [clock_pin [instance_of $check]] \
        slack [in_ps [$path_end slack]] arrival [in_ps [$path_end data_arrival_time]] \
        required [in_ps [$path_end data_required_time]] hold [in_ps [$path_end margin]] \
        capture_arrival [in_ps [$path_end target_clk_delay]] first [get_property [lindex $points 0] arrival] \
        crpr [expr {[catch {$path_end check_crpr} credit] ? "" : -[in_ps $credit]}]
}

# the credit for the clock path that launch and capture share is the
# difference of late and early arrival where their clock paths part
proc tree_credit {launch_clock capture_clock corner} {
    if {$launch_clock eq "" || $capture_clock eq ""} {
        return [list 0.0 none]
    }
    set capture_pins [lindex [clock_facts $capture_clock] 2]
    foreach pin [lindex [clock_facts $launch_clock] 2] {
        if {$pin in $capture_pins} {
            if {[instance_of $pin] eq ""} {
                return [list 0.0 $pin]
            }
            lassign [clock_arrival $pin $corner] early late
            return [list [expr {$late - $early}] $pin]
        }
    }
    return [list 0.0 none]
}

proc add_clock_parts {parts corner} {
    set launch_clock [dict get $parts launch_clock]
    if {$launch_clock eq ""} {
        dict set parts launch_arrival [dict get $parts first]
    } else {
        dict set parts launch_arrival [lindex [clock_arrival [pin_name $launch_clock] $corner] 0]
    }
    dict set parts output [expr {[dict get $parts first] - [dict get $parts launch_arrival]}]
    lassign [tree_credit $launch_clock [dict get $parts capture_clock] $corner] credit common
    dict set parts tree_crpr $credit
    dict set parts common $common
    return $parts
}

set derated [dict create]
foreach corner $corners {
    set found [worst_paths $corner $objects]
    dict for {end facts} $ends {
        if {[dict exists $found $end]} {
            dict set derated $end $corner [path_facts [dict get $found $end]]
        }
    }
    dict for {end facts} $ends {
        set object [end_object $end]
        if {$object eq "" || [dict exists $found $end] || [instance_of $end] eq ""} continue
        set path_end [lindex [find_timing_paths -path_delay min -through $object {*}[corner_option $corner]] 0]
        if {$path_end ne ""} {
            dict set derated $end $corner [path_facts $path_end]
        }
    }
    dict for {end corner_parts} $derated {
        if {[dict exists $corner_parts $corner]} {
            dict set derated $end $corner [add_clock_parts [dict get $corner_parts $corner] $corner]
        }
    }
}

# the same paths without derates, each from its own launch
unset_timing_derate
set arrivals [dict create]
set nominal [dict create]
foreach corner $corners {
    dict for {end corner_parts} $derated {
        if {![dict exists $corner_parts $corner]} continue
        set parts [dict get $corner_parts $corner]
        set launch_clock [dict get $parts launch_clock]
        set from [expr {$launch_clock eq "" ? [end_object [dict get $parts start]] : [get_pins [pin_name $launch_clock]]}]
        set to [end_object $end]
        set check [dict get $parts check]
        set through [expr {$check eq $end ? [list -to $to] : [list -through $to -to [end_object $check]]}]
        set path_end [lindex [find_timing_paths -path_delay min -from $from {*}$through {*}[corner_option $corner]] 0]
        if {$path_end ne ""} {
            dict set nominal $end $corner [path_facts $path_end]
        }
    }
    dict for {end corner_parts} $nominal {
        if {[dict exists $corner_parts $corner]} {
            dict set nominal $end $corner [add_clock_parts [dict get $corner_parts $corner] $corner]
        }
    }
}

# one line for each end and corner
set columns {view stage parasitics corner end end_cell end_pin kind detail check root root_cell buffers buffers_here cells
    launch launch_leaf launch_gate capture_leaf capture_gate common sharing
    slack Ls Cl R tree_R Q H U M D Ln Cn Rn nominal_slack skew derates need error}
set file [open $::env(TABLE) w]
puts $file [join $columns \t]
proc number {value} {
    expr {$value eq "" ? "" : [format %.3f $value]}
}
dict for {end facts} $ends {
    lassign $facts end_cell end_pin root root_cell cells
    lassign [end_kind $end_cell $end_pin $root $root_cell] kind detail
    set buffers [llength [split $cells ,]]
    set buffers_here [expr {[dict exists $traced $end] ? [llength [lindex [dict get $traced $end] 4]] : 0}]
    foreach corner $corners {
        set row [dict create view $view stage $stage parasitics [string map {_ " "} $parasitics] corner $corner \
            end $end end_cell $end_cell end_pin $end_pin \
            kind $kind detail $detail root $root root_cell $root_cell buffers $buffers buffers_here $buffers_here cells $cells M $margin]
        if {[end_object $end] eq ""} {
            dict set row check absent
        } elseif {![dict exists $derated $end $corner]} {
            dict set row check untimed
        } else {
            set parts [dict get $derated $end $corner]
            set launch_clock [dict get $parts launch_clock]
            set capture_clock [dict get $parts capture_clock]
            lassign {"" "" "" ""} launch_leaf launch_gate capture_leaf capture_gate
            if {$launch_clock ne ""} {
                lassign [clock_facts $launch_clock] launch_leaf launch_gate
            }
            if {$capture_clock ne ""} {
                lassign [clock_facts $capture_clock] capture_leaf capture_gate
            }
            set sharing [sharing_of $launch_clock $capture_clock]
            set credit [expr {[dict get $parts crpr] eq "" ? [dict get $parts tree_crpr] : [dict get $parts crpr]}]
            set launch_arrival [dict get $parts launch_arrival]
            set capture_arrival [dict get $parts capture_arrival]
            set hold [dict get $parts hold]
            set output [dict get $parts output]
            set uncertainty [expr {[dict get $parts required] - $capture_arrival - $hold + $credit}]
            set data [expr {[dict get $parts arrival] - $launch_arrival - $output}]
            set mismatch [expr {[dict get $parts slack] - ($launch_arrival + $output + $data - ($capture_arrival + $uncertainty + $hold - $credit))}]
            dict set row check [dict get $parts check]
            dict set row launch [dict get $parts start]
            foreach key {launch_leaf launch_gate capture_leaf capture_gate sharing} {
                dict set row $key [set $key]
            }
            dict set row common [dict get $parts common]
            dict set row slack [number [dict get $parts slack]]
            dict set row Ls [number $launch_arrival]
            dict set row Cl [number $capture_arrival]
            dict set row R [number $credit]
            dict set row tree_R [number [dict get $parts tree_crpr]]
            dict set row Q [number $output]
            dict set row H [number $hold]
            dict set row U [number $uncertainty]
            dict set row D [number $data]
            dict set row error [number $mismatch]
            if {[dict exists $nominal $end $corner]} {
                # without derates the early and late arrivals still differ by
                # the capacitance ranges of the library pins, and the timer
                # credits that spread on the shared clock path too. it is taken
                # off the skew, so that the derates keep only what they add
                # where the two clock paths part.
                set plain [dict get $nominal $end $corner]
                set plain_credit [expr {[dict get $plain crpr] eq "" ? [dict get $plain tree_crpr] : [dict get $plain crpr]}]
                set skew [expr {[dict get $plain capture_arrival] - [dict get $plain launch_arrival] - $plain_credit}]
                set derates [expr {($capture_arrival - [dict get $plain capture_arrival]) + ([dict get $plain launch_arrival] - $launch_arrival) \
                    - ($credit - $plain_credit)}]
                dict set row Ln [number [dict get $plain launch_arrival]]
                dict set row Cn [number [dict get $plain capture_arrival]]
                dict set row Rn [number $plain_credit]
                dict set row nominal_slack [number [dict get $plain slack]]
                dict set row skew [number $skew]
                dict set row derates [number $derates]
                dict set row need [number [expr {$skew + $derates + $uncertainty + $hold + $margin - $output}]]
            }
        }
        puts $file [join [lmap key $columns { expr {[dict exists $row $key] ? [dict get $row $key] : ""} }] \t]
    }
}
close $file
puts "hold table: [dict size $ends] ends at $corners written to $::env(TABLE)"
