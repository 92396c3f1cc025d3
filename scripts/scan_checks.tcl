# scan chains
proc clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [bare_name $inst] 0
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr plain
    }
}
verdict scan/plain_flops [expr {$plain == 0}] "$plain registers outside the scan cells"

# the scan inputs and ports that a net reaches through buffers and
# inverters, with the number of inversions on the way
proc scan_links {net} {
    set links {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend links [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend links [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet] [expr {$parity + ($kind in {INV CKINV})}]
                    }
                }
            }
        }
    }
    return $links
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set members {}
    set inversions 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && [llength $members] < 100000} {
        set links [scan_links $net]
        set flops [lsearch -all -inline -index 0 $links flop]
        set ports [lsearch -all -inline -index 0 $links port]
        if {[llength $flops] > 1} {
            lappend chain_faults "chain $chain forks after [lindex $members end]"
            break
        }
        if {[llength $flops] == 0} {
            foreach link $ports {
                if {[lindex $link 1] eq "scan_out\[$chain\]"} {
                    set ended 1
                    incr inversions [lindex $link 2]
                }
            }
            break
        }
        lassign [lindex $flops 0] kind inst parity
        incr inversions [expr {$parity + 1}]
        set name [bare_name $inst]
        lappend members $name
        if {[dict exists $scan_flops $name]} { dict incr scan_flops $name }
        dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$inversions % 2} { lappend chain_faults "chain $chain inverts its data" }
    set want [expr {$chain < $clk_chains ? "clk" : "hclk"}]
    if {[dict keys $clocks] ne [list $want]} { lappend chain_faults "chain $chain is clocked by [join [dict keys $clocks] { and }], planned $want" }
    if {[string match {*stage_q\[0\]*} [lindex $members end]]} { lappend chain_faults "chain $chain ends on [lindex $members end]" }
    for {set index 0} {$index < [llength $members]} {incr index} {
        set name [lindex $members $index]
        if {[regexp {^(.*)stage_q\[0\]} $name -> prefix] &&
            [string first "${prefix}stage_q\[1\]" [lindex $members $index+1]] != 0} {
            lappend chain_faults "chain $chain leaves first stage $name for [lindex $members $index+1]"
        }
    }
    lappend lengths [llength $members]
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set repeated [llength [lsearch -all -regexp [dict values $scan_flops] {^([2-9]|[1-9][0-9]+)$}]]
verdict scan/chains [expr {[llength $chain_faults] == 0}] \
    "[llength $lengths] chains of [join $lengths {, }] flops[expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"
verdict scan/coverage [expr {$unchained == 0 && $repeated == 0}] "$unchained scan flops on no chain, $repeated on several"
set clk_lengths [lrange $lengths 0 [expr {$clk_chains - 1}]]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
verdict scan/balance [expr {$spread <= $chain_balance}] [format "clk chains from %d to %d flops, %.1f%% apart" $shortest $longest [expr {100 * $spread}]]

# scan enable tree
set queue [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend queue [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL"} { incr enables }
}
verdict scan/enable_tree [expr {$reached == $enables && $widest <= $scan_enable_fanout}] \
    "scan_en reaches $reached of $enables test enables through buffers, at most $widest loads a net"
