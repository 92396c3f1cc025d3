source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]
source [file join [file dirname [info script]] doc_tables.tcl]

set report [open $::env(REPORT) w]
set faults 0
proc verdict {item ok detail} {
    upvar #0 report report faults faults corner corner
    set line [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item/$corner $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

# clock insertion in the integration notes
set insertion {}
# a speed grade's clock table has a heading of its own
set clock_table [expr {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne "" ? $::env(CLOCK_TABLE) : "Clock"}]
foreach row [doc_table $::env(INTEGRATION) $clock_table] {
    lassign $row clock row_corner earliest latest mean early late
    dict set insertion $clock $row_corner [list $earliest $latest $mean $early $late]
}

# clock insertion in the view
# the earliest and latest arrival at the registers, for an ideal edge at the
# clock pin, are the first entries of the clock tree arcs
set handle [open $::env(LIB)]
set library [read $handle]
close $handle
foreach clock {clk hclk} {
    set found {}
    set at [string first "pin(\"$clock\")" $library]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind;" $library $at]
        if {$at < 0 || $start < 0 || ![regexp -start $start {cell_rise\([^)]*\) \{\s*values\("([^,"]+)} $library -> value]} {
            set value none
        }
        lappend found $value
    }
    lassign $found earliest latest
    if {![dict exists $insertion $clock $corner]} {
        verdict insertion/$clock 0 "no row for $clock at $corner in the integration notes"
        continue
    }
    lassign [dict get $insertion $clock $corner] table_earliest table_latest
    set same [expr {[string is double -strict $earliest] && [string is double -strict $latest] &&
                    abs($earliest - $table_earliest) < 0.006 && abs($latest - $table_latest) < 0.006}]
    verdict insertion/$clock $same "view $earliest to $latest ps, integration notes $table_earliest to $table_latest ps"
}

# one-instance wrapper
read_lef $::env(LEF)
read_liberty $::env(LIB)
set master [[ord::get_db] findMaster $design]
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($index, [expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}])}]
}
set wrapper [file rootname $::env(REPORT)]_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ("
puts $handle [join [lmap {name direction} $directions {
    set top [dict get $widths $name]
    format "    %s %s%s" $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}] $name
}] ",\n"]
puts $handle ");"
puts $handle "    $design u_block ("
puts $handle [join [lmap name [dict keys $directions] { format "        .%s(%s)" $name $name }] ",\n"]
puts $handle "    );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_wrapper

# the block's constraints, with the port budgets counted from the register
# that the block's own port delays name. each clock gets a virtual twin,
# which launches and captures at the ports, with that register's early and
# late clock arrival from the integration notes as its source latency,
# because the view's check arcs already hold the tree.
# the derates are left out, because the view's arcs already carry them and
# the timer would otherwise apply them to the arcs a second time.
proc at_mean_arrival {clock} {
    list -clock ${clock}_ports
}
source [file join [file dirname [info script]] .. flow constraints_text.tcl]
set lines [split [constraints_text $::env(MODE_SDC)] "\n"]
set constraints {}
foreach line $lines {
    if {[regexp {^\s*(source|set_timing_derate|set sram_cells)\s} $line]} continue
    lappend constraints $line
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*-period\s+(\S+)} $line -> clock period]} {
        lassign [lrange [dict get $insertion $clock $corner] 3 4] early late
        lappend constraints "create_clock -name ${clock}_ports -period $period"
        lappend constraints "set_clock_latency -source -early $early \[get_clocks ${clock}_ports\]"
        lappend constraints "set_clock_latency -source -late $late \[get_clocks ${clock}_ports\]"
    } elseif {[regexp {^\s*set_clock_uncertainty\s.*\[get_clocks (\w+)\]} $line -> clock]} {
        lappend constraints [string map [list "\[get_clocks $clock\]" "\[get_clocks ${clock}_ports\]"] $line]
    } elseif {[regexp {^\s*set_(max_delay|false_path)\s.*\[get_clocks} $line]} {
        lset constraints end [regsub -all {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_ports}]}]
    }
}
set view_sdc [file rootname $::env(REPORT)]_wrapper.sdc
set handle [open $view_sdc w]
puts $handle [join $constraints "\n"]
close $handle
read_sdc $view_sdc
set_propagated_clock [get_clocks {clk hclk}]

# slack at each port group against the routed block's
# the tolerance is derived in the plan, section Timing budgets
set tolerance 6.0
set block_slacks {}
set handle [open $::env(BLOCK_SLACK)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] group direction check slack without
    if {$group eq "clock"} {
        dict set block_clocks $direction $check $slack
    } else {
        dict set block_slacks "$group $direction $check" [list $slack $without]
    }
}
close $handle

# arrivals at the block's registers, with the constraints' driver on the
# clock port, against the integration notes
foreach clock {clk hclk} {
    foreach item {mean early late} column {2 3 4} {
        set table_value [lindex [dict get $insertion $clock $corner] $column]
        set block_value [expr {[dict exists $block_clocks $clock $item] ? [dict get $block_clocks $clock $item] : "none"}]
        set same [expr {[string is double -strict $block_value] && [string is double -strict $table_value] &&
                        abs($block_value - $table_value) < 0.006}]
        verdict ${item}_arrival/$clock $same "block $block_value ps, integration notes $table_value ps"
    }
}

# the view against the block's slack without the reconvergence credit
set view_slacks [port_slacks]
dict for {key block_pair} $block_slacks {
    lassign $key group direction check
    if {$group eq "resets" && $check eq "setup"} {
        set line [format "%-4s %-28s %s" skip $check/$group/$direction/$corner "hresetn's 1 ns bound without clock latency, which a timing view can't carry"]
        puts $line
        puts $report $line
        continue
    }
    lassign $block_pair block_slack block_slack_plain
    set view_slack [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : "none"}]
    if {$block_slack eq "none" || $block_slack_plain eq "none" || $view_slack eq "none"} {
        set ok [expr {$block_slack eq $view_slack && $block_slack_plain eq $view_slack}]
        set detail "block $block_slack, view $view_slack"
    } elseif {![string is double -strict $block_slack_plain]} {
        set ok 0
        set detail "block $block_slack ps, no slack without the reconvergence credit"
    } else {
        set difference [expr {$view_slack - $block_slack_plain}]
        set ok [expr {abs($difference) <= $tolerance}]
        set detail [format "block %.1f ps, credit %.1f ps, view %.1f ps, difference %+.1f ps" \
            $block_slack_plain [expr {$block_slack - $block_slack_plain}] $view_slack $difference]
    }
    verdict $check/$group/$direction $ok $detail
}

# rst_n has a 1 ns bound without clock latency in place of a budget, and
# the view's arcs hold the clock tree, so the bound is not compared
set line [format "%-4s %-28s %s" skip bound/rst_n/$corner "1 ns bound without clock latency, which a timing view can't carry; the chip keeps it in its own constraints"]
puts $line
puts $report $line

close $report
if {$faults} {
    puts "Liberty view: $faults FAIL"
    exit 1
}
puts "Liberty view: pass"
