source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open $::env(REPORT) w]
set faults 0
proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}
proc verdict {item ok detail} {
    upvar #0 corner corner faults faults
    say [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item/$corner $detail]
    if {!$ok} {
        incr faults
    }
}

say "clock trees at the $corner corner, $parasitics"

# a latency is taken midway between the early and the late arrival, so that
# the derates of both sides cancel, as the port budgets count it
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# registers at ports
# the capture registers of the data and AHB inputs and the launch registers
# of the outputs. scan_en reaches every register and rst_n only its
# synchronizer, so both are left out.
set inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {scan_en rst_n} ? [continue] : $port} }]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
        dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
    }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [string map {\\ ""} [$inst getName]]
    }
}

foreach clock {clk hclk} {
    set latencies {}
    set latest 0.0
    set sharpest 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name in $srams} continue
        dict set latencies $name [latency $pin]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set sharpest [expr {max($sharpest, [get_property $pin slew_max])}]
    }
    set values [dict values $latencies]
    set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, latest arrival %.1f ps, slowest edge %.1f ps" \
             $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean($clock) $latest $sharpest]

    set count 0
    set farthest 0.0
    set farthest_name ""
    dict for {name value} $latencies {
        if {![dict exists $at_ports $name]} continue
        incr count
        if {abs($value - $mean($clock)) > $farthest} {
            set farthest [expr {abs($value - $mean($clock))}]
            set farthest_name $name
        }
    }
    if {$clock ne "clk"} {
        say [format "%s: %d port registers, the farthest %.1f ps from the mean" $clock $count $farthest]
        continue
    }
    if {$corner eq "SS"} {
        verdict insertion [expr {$latest <= $clock_insertion_target}] \
            [format "latest arrival %.1f ps, at most %d ps" $latest $clock_insertion_target]
    }
    if {$corner eq "TT"} {
        verdict slew [expr {$sharpest <= $clock_slew_target}] \
            [format "slowest edge at a register %.1f ps, at most %d ps" $sharpest $clock_slew_target]
    }
    verdict port_skew [expr {$count > 0 && $farthest <= $clock_skew_target}] \
        [format "%d port registers, the farthest %.1f ps from the mean (%s), at most %d ps" \
             $count $farthest $farthest_name $clock_skew_target]
}

# SRAMs
# each SRAM is clocked from the register tree, no earlier than the skew
# target ahead of the mean
foreach name $srams {
    set offset [expr {[latency [get_pins $name/clk]] - $mean(clk)}]
    verdict sram_clock [expr {$offset >= -$clock_skew_target}] [format "%s %+.1f ps from the mean" $name $offset]
}

close $report
if {$faults} {
    puts "clock report: $faults FAIL"
    exit 1
}
puts "clock report: pass"
