# chains by location
# the clk flops are cut into eight bands of equal count from north to south,
# one chain a band, and each band is walked in rows that turn at the edges.
# the hclk flops form chain 8. the two stages of a synchronizer stay together
# in their order, so that no chain ends on a first stage and a first stage
# feeds nothing but its second.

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

# the port's present driver is the tie that the netlist gives an unstitched
# output, and it goes with its net unless a functional output shares it
proc free_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $bterm
    }
    set ports [lmap other [$net getBTerms] { $other getName }]
    if {[llength [lsearch -all -inline -not -glob $ports {scan_out*}]]} {
        $bterm disconnect
        return $bterm
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
            set source [lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? [$input getNet] : [continue]} }] 0]
            odb::dbInst_destroy $inst
            if {$source ne "" && $source ne "NULL" && [llength [$source getITerms]] == 1} {
                set tie [[lindex [$source getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $source
                }
            }
        }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $bterm
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk hclk}} {
        error "scan: [bare_name $inst] is clocked from '$clock', outside both scan domains"
    }
    dict set flops [bare_name $inst] [list $inst $clock]
}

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

set row_pitch [expr {round($scan_row_pitch * $dbu)}]
set clk_units [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 0 $units clk]]
set clk_total 0
foreach unit $clk_units { incr clk_total [llength [lindex $unit 3]] }

set chains {}
set band {}
set taken 0
foreach unit $clk_units {
    lappend band $unit
    incr taken [llength [lindex $unit 3]]
    set chain [llength $chains]
    if {$chain < $clk_chains - 1 && $taken >= round(double($clk_total) * ($chain + 1) / $clk_chains)} {
        lappend chains [serpentine $band $row_pitch]
        set band {}
    }
}
lappend chains [serpentine $band $row_pitch]
lappend chains [serpentine [lsearch -all -inline -index 0 $units hclk] $row_pitch]

# stitching
# SDFH has only an inverted output, so every stage inverts. a chain of odd
# length ends in an inverter, and a pattern leaves each chain as it went in.
set inverter [[ord::get_db] findMaster $chain_inverter]
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach members $chains {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set bterm [free_port "scan_out\[$chain\]"]
    set odd [expr {[llength $members] % 2}]
    if {$odd} {
        set last [lindex $members end]
        set turn [odb::dbInst_create $block $inverter "scan_out_inverter_$chain"]
        $turn setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $turn setPlacementStatus PLACED
        [$turn findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_$chain"]
        [$turn findITerm Y] connect $net
    }
    $bterm connect $net
    set clock [lindex [dict get $flops [bare_name [lindex $members 0]]] 1]
    puts [format "scan: chain %d on %s, %d flops%s" $chain $clock [llength $members] [expr {$odd ? ", inverter at the end" : ""}]]
    foreach inst $members {
        puts $report "$chain\t$clock\t[bare_name $inst]"
    }
    incr chain
}
close $report
global_connect
