# chains ordered again on the clock tree
# the chains were stitched by location before the tree existed, so a flop and
# the next one in its chain often hang on different clock gates, and the skew
# between them then asks for hold buffers on the scan input. here the units
# are grouped by the leaf of the tree that clocks them, the groups are walked
# in rows that turn at the edges, and each group is walked the same way
# inside. the chain ports, their buffers, the chain count and the balance stay.

source [file join [file dirname [info script]] scan_procs.tcl]

proc clock_leaf {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [bare_name [$iterm getInst]]
        }
    }
    return ""
}

proc chain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks $iterm
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            lappend sinks {*}[chain_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $sinks
}

# the net that feeds a chain's first scan input, behind the port's buffers
proc chain_start {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan: scan_in\[$chain\] reaches no scan input"
        }
        set net $next
    }
}

# the pin that takes a chain's last output, ahead of the buffers that lead
# to its port
proc chain_end {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set end ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set end [$driver findITerm A]
        set net [$end getNet]
        if {[llength [$net getITerms]] != 2} break
    }
    if {$end eq ""} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    return $end
}

set block [ord::get_db_block]
set flops [scan_flops $block]
set chain_count [expr {$clk_chains + 1}]

# old links off
set starts {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend starts [chain_start $block $chain]
    set end [chain_end $block $chain]
    lappend ends $end
    set old_tail [$end getNet]
    $end disconnect
    set turn [$block findInst "scan_out_inverter_$chain"]
    if {$turn ne "NULL"} {
        odb::dbInst_destroy $turn
    }
    if {[llength [$old_tail getITerms]] == 0 && [llength [$old_tail getBTerms]] == 0} {
        odb::dbNet_destroy $old_tail
    }
}

set units [scan_units $flops]
set heads [lmap unit $units { lindex $unit 3 0 }]
set freed {}
foreach inst $heads {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend freed $net
}

# buffers left on the old links, a slew buffer on a long one, go too
while {[llength $freed]} {
    set freed [lassign $freed net]
    if {[lsearch -exact $starts $net] >= 0 || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            lappend freed $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# groups by clock leaf
set row_pitch [expr {round($scan_row_pitch * $dbu)}]
set group_pitch [expr {round($scan_group_row_pitch * $dbu)}]
proc ordered_units {units row_pitch group_pitch} {
    set groups {}
    foreach unit $units {
        dict lappend groups [clock_leaf [lindex $unit 3 0]] $unit
    }
    set entries {}
    dict for {leaf members} $groups {
        set xs [lmap unit $members { lindex $unit 1 }]
        set ys [lmap unit $members { lindex $unit 2 }]
        set inside [serpentine [lmap unit $members { list $leaf [lindex $unit 1] [lindex $unit 2] [list $unit] }] $row_pitch]
        lappend entries [list $leaf [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                             [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $inside]
    }
    list [serpentine $entries $group_pitch] [dict size $groups]
}

lassign [ordered_units [lsearch -all -inline -index 0 $units clk] $row_pitch $group_pitch] clk_units clk_groups
lassign [ordered_units [lsearch -all -inline -index 0 $units hclk] $row_pitch $group_pitch] hclk_units hclk_groups
set clk_total 0
foreach unit $clk_units { incr clk_total [llength [lindex $unit 3]] }

set chains {}
set chain_members {}
set taken 0
foreach unit $clk_units {
    lappend chain_members {*}[lindex $unit 3]
    incr taken [llength [lindex $unit 3]]
    set chain [llength $chains]
    if {$chain < $clk_chains - 1 && $taken >= round(double($clk_total) * ($chain + 1) / $clk_chains)} {
        lappend chains $chain_members
        set chain_members {}
    }
}
lappend chains $chain_members
set hclk_members {}
foreach unit $hclk_units { lappend hclk_members {*}[lindex $unit 3] }
lappend chains $hclk_members
puts "scan: $clk_groups clk leaf groups, $hclk_groups hclk leaf groups"

# stitching
# as at the first stitch, a chain of odd length ends in an inverter
set inverter [[ord::get_db] findMaster $chain_inverter]
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach members $chains start $starts end $ends {
    set net $start
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL"} {
            $si connect $net
        }
        set net [output_net $inst]
    }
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
    $end connect $net
    set clock [lindex [dict get $flops [bare_name [lindex $members 0]]] 1]
    puts [format "scan: chain %d on %s, %d flops%s" $chain $clock [llength $members] [expr {$odd ? ", inverter at the end" : ""}]]
    foreach inst $members {
        puts $report "$chain\t$clock\t[bare_name $inst]"
    }
    incr chain
}
close $report

# outputs that only the old links used
foreach entry [dict values $flops] {
    set net [[[lindex $entry 0] findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        [[lindex $entry 0] findITerm QN] disconnect
        odb::dbNet_destroy $net
    }
}
