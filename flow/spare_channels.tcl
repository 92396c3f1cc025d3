# SRAM columns along the south edge, the stacked pair merged into one
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
}
set columns [lsort -integer -index 0 $columns]
set merged {}
foreach column $columns {
    lassign $column x0 x1 top
    if {[llength $merged] && $x0 < [lindex $merged end 1]} {
        lassign [lindex $merged end] last_x0 last_x1 last_top
        lset merged end [list $last_x0 [expr {max($x1, $last_x1)}] [expr {max($top, $last_top)}]]
    } else {
        lappend merged $column
    }
}

# channel centres
set channel_xs {}
for {set index 1} {$index < [llength $merged]} {incr index} {
    lappend channel_xs [expr {([lindex $merged [expr {$index - 1}] 1] + [lindex $merged $index 0]) / 2}]
}

proc microns_to_dbu {value} {
    upvar #0 dbu dbu
    expr {round($value * $dbu)}
}

# gate group points
# each point is a list of x, y and whether a flip-flop group joins it
set points {}
foreach x $channel_xs {
    foreach y $spare_channel_ys {
        lappend points [list $x [microns_to_dbu $y] [expr {$y in $spare_flop_channel_ys}]]
    }
}
set die_width [[$block getDieArea] xMax]
set row_index 0
foreach y $spare_strip_rows {
    set x [expr {$spare_strip_start + ($row_index % 2) * $spare_strip_pitch / 2.0}]
    set column 0
    while {[microns_to_dbu $x] < $die_width + [microns_to_dbu [expr {$spare_strip_pitch / 2.0}]]} {
        set flop [expr {[dict exists $spare_flop_strip $row_index] && $column % 2 == [dict get $spare_flop_strip $row_index]}]
        lappend points [list [microns_to_dbu $x] [microns_to_dbu $y] $flop]
        set x [expr {$x + $spare_strip_pitch}]
        incr column
    }
    incr row_index
}
foreach point $spare_extra_points {
    lassign $point x y flop
    lappend points [list [microns_to_dbu $x] [microns_to_dbu $y] $flop]
}

set groups {}
set gate_count 0
foreach point $points {
    lassign $point x y flop
    lassign [free_spot $x $y] x y
    lappend groups [list $x $y $flop {*}[gate_group [format g%02d $gate_count] $x $y]]
    incr gate_count
}

# flip-flop groups
# a group stands beside the clock gate or ungated register nearest its gate
# group, where one lies within the sink reach, and takes the nearest point
# outside the SRAM keep-outs when that sink still stands over one
set tree_sinks {}
foreach iterm [$compute_clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend tree_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sink_reach [microns_to_dbu $spare_flop_sink_reach]
set flop_count 0
foreach group $groups {
    lassign $group x y flop low top
    if {!$flop} continue
    set best ""
    foreach sink $tree_sinks {
        lassign $sink sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance <= $sink_reach && ($best eq "" || $distance < $best_distance)} {
            set best $sink
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        lassign [free_spot {*}$best] flop_x flop_y
    } else {
        set flop_x $x
        set flop_y [expr {$top + 1}]
    }
    flop_group [format f%02d $flop_count] $flop_x $flop_y $low $compute_clock $spare_group_flops
    incr flop_count
}

# second set in the loop channel
# a fix in the loop has little slack to spend on wire
set loop_count 0
foreach point $spare_loop_points {
    lassign $point x y
    lassign [free_spot [microns_to_dbu $x] [microns_to_dbu $y]] x y
    gate_group [format l%02d $loop_count] $x $y
    incr loop_count
}
