# chains by location
# the clk flops are cut into eight bands of equal count from north to south,
# one chain a band, and each band is walked in rows that turn at the edges.
# the hclk flops form chain 8. the two stages of a synchronizer stay together
# in their order, so that no chain ends on a first stage and a first stage
# feeds nothing but its second.

source [file join [file dirname [info script]] scan_procs.tcl]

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

set flops [scan_flops $block]
set units [scan_units $flops]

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
