proc clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc bare_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc serpentine {units row_pitch} {
    set ys [lmap unit $units { lindex $unit 2 }]
    set top [tcl::mathfunc::max {*}$ys]
    set rows [expr {max(1, int(ceil(($top - [tcl::mathfunc::min {*}$ys] + 1) / double($row_pitch))))}]
    set buckets [lrepeat $rows {}]
    foreach unit $units {
        set row [expr {min($rows - 1, int(($top - [lindex $unit 2]) / double($row_pitch)))}]
        lset buckets $row [linsert [lindex $buckets $row] end $unit]
    }
    set order {}
    set row 0
    foreach bucket $buckets {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer $direction -index 1 $bucket] {
            lappend order {*}[lindex $unit 3]
        }
        incr row
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[bare_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

# every scan flop with its clock domain
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk hclk}} {
            error "scan: [bare_name $inst] is clocked from '$clock', outside both scan domains"
        }
        dict set flops [bare_name $inst] [list $inst $clock]
    }
    return $flops
}

# units of the chains: a flop, or the two stages of a synchronizer in order,
# each as clock, x, y and members
proc scan_units {flops} {
    set units {}
    dict for {name entry} $flops {
        lassign $entry inst clock
        if {[string match {*stage_q\[1\]*} $name]} continue
        set members [list $inst]
        if {[regexp {^(.*)stage_q\[0\](.*)$} $name -> prefix suffix]} {
            set second [dict keys $flops "[string map {[ \\[ ] \\]} $prefix]stage_q\\\[1\\\]*"]
            if {[llength $second] != 1} {
                error "scan: no single second stage beside $name"
            }
            lappend members [lindex [dict get $flops [lindex $second 0]] 0]
        }
        set box [$inst getBBox]
        lappend units [list $clock [$box xMin] [$box yMin] $members]
    }
    return $units
}
