# the spare flip-flops hang on the clock ports' nets, so that the tree
# builder makes them sinks of its leaves, and the chains take them in like
# any other. they stay free, since the tree builder stops on a flip-flop
# that is kept from change, and every other spare is kept from the optimiser.

source [file join [file dirname [info script]] scan_procs.tcl]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_outs {}
set margin [expr {round($pin_side_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# a group's centre stays 3 um inside the core, more than half its width
set core [$block getCoreArea]
set edge_margin [expr {round(3.0 * $dbu)}]

# the nearest point outside every keep-out, found by stepping out of each
# keep-out that holds the point across its nearest edge that stays in the core
proc free_spot {x y} {
    upvar #0 keep_outs keep_outs core core edge_margin edge_margin
    set low_x [expr {[$core xMin] + $edge_margin}]
    set high_x [expr {[$core xMax] - $edge_margin}]
    set low_y [expr {[$core yMin] + $edge_margin}]
    set high_y [expr {[$core yMax] - $edge_margin}]
    set x [expr {min(max($x, $low_x), $high_x)}]
    set y [expr {min(max($y, $low_y), $high_y)}]
    for {set step 0} {$step < 8} {incr step} {
        set moved 0
        foreach box $keep_outs {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits {}
            foreach {distance new_x new_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                                 [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
                if {$new_x >= $low_x && $new_x <= $high_x && $new_y >= $low_y && $new_y <= $high_y} {
                    lappend exits [list $distance $new_x $new_y]
                }
            }
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

# cells side by side on the row nearest the point, centred on it. the
# detailed placement legalises them with the rest.
proc place_in_row {insts x y} {
    upvar #0 block block site_width site_width dbu dbu
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no row holds [llength $insts] cells at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    set box [$best getBBox]
    set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    foreach inst $insts {
        $inst setOrient [$best getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    return [$box yMax]
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}

set kept {}
proc gate_group {name x y} {
    upvar #0 block block spare_gates spare_gates kept kept
    set insts {}
    dict for {function master} $spare_gates {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_$function]
        dict set insts $function $inst
        lappend kept [$inst getName]
    }
    set low [odb::dbNet_create $block spare_${name}_low]
    [[dict get $insts tielo] findITerm L] connect $low
    lappend kept [$low getName]
    dict for {function inst} $insts {
        tie_inputs $inst $low
    }
    set top [place_in_row [dict values $insts] $x $y]
    list $low $top
}

proc flop_group {name x y low clock count} {
    upvar #0 block block spare_flop spare_flop spare_hold spare_hold kept kept scan_enable scan_enable
    set insts {}
    for {set index 1} {$index <= $count} {incr index} {
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] spare_${name}_flop$index]
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $clock
        lappend insts $flop
    }
    for {set index 1} {$index <= 2} {incr index} {
        set hold [odb::dbInst_create $block [[ord::get_db] findMaster $spare_hold] spare_${name}_hold$index]
        tie_inputs $hold $low
        lappend insts $hold
        lappend kept [$hold getName]
    }
    place_in_row $insts $x $y
}

set scan_enable [[$block findBTerm scan_en] getNet]
set compute_clock [[$block findBTerm clk] getNet]
set fabric_clock [[$block findBTerm hclk] getNet]

proc region_box {name} {
    upvar #0 spare_regions spare_regions dbu dbu
    lmap value [dict get $spare_regions $name] { expr {round($value * $dbu)} }
}

# a derivative may stand its groups in columns down the SRAM channels and in
# staggered rows across the open strip, in place of tiles
if {$spare_layout eq "channels"} {
    source [file join [file dirname [info script]] spare_channels.tcl]
} else {
    # gate groups at the tile centres
    lassign $spare_tiles columns rows
    set tile_width [expr {double([$core dx]) / $columns}]
    set tile_height [expr {double([$core dy]) / $rows}]
    set row_boxes [lmap row [$block getRows] { $row getBBox }]
    proc row_share {x0 y0 x1 y1} {
        upvar #0 row_boxes row_boxes
        set area 0.0
        foreach box $row_boxes {
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area + double($dx) * $dy}]
            }
        }
        expr {$area / ((double($x1) - $x0) * ($y1 - $y0))}
    }

    # a tile that only grazes the rows beside an SRAM gets no group, since the
    # groups of its neighbours reach that strip
    set groups {}
    set gate_count 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {[$core xMin] + $column * $tile_width}]
            set y0 [expr {[$core yMin] + $row * $tile_height}]
            if {[row_share $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]] < 0.1} continue
            lassign [free_spot [expr {round($x0 + $tile_width / 2)}] [expr {round($y0 + $tile_height / 2)}]] x y
            dict set groups "$column $row" [list $x $y {*}[gate_group [format g%02d $gate_count] $x $y]]
            incr gate_count
        }
    }

    # flip-flop groups
    # every second tile of every second row, shifted by one tile from one such
    # row to the next. each joins the gate group of its tile, or of the next tile
    # in the row where its own has none, and stands beside the clock gate or
    # ungated register nearest the tile's centre, if one lies in the tile. a
    # sink may still stand over an SRAM's keep-out after global placement,
    # before it is legalized; where the settings say so, the group then takes
    # the nearest point outside the keep-out. a
    # spare flip-flop away from every such sink adds a leaf of its own to the
    # top of the tree, and a few of those deepened the tree by a level.
    set tree_sinks {}
    foreach iterm [$compute_clock getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend tree_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc sink_in_tile {column row} {
        upvar #0 tree_sinks tree_sinks core core tile_width tile_width tile_height tile_height
        set x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
        set y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
        set best ""
        foreach sink $tree_sinks {
            lassign $sink sink_x sink_y
            if {abs($sink_x - $x) > $tile_width / 2 || abs($sink_y - $y) > $tile_height / 2} continue
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        return $best
    }

    set flop_count 0
    for {set row 0} {$row < $rows} {incr row 2} {
        for {set column [expr {($row / 2) % 2}]} {$column < $columns} {incr column 2} {
            foreach neighbour [list $column [expr {$column + 1}] [expr {$column - 1}]] {
                if {![dict exists $groups "$neighbour $row"]} continue
                lassign [dict get $groups "$neighbour $row"] x y low top
                set sink [sink_in_tile $column $row]
                if {$sink ne "" && $spare_sink_outside_keep_outs} {
                    lassign [free_spot {*}$sink] x y
                } elseif {$sink ne ""} {
                    lassign $sink x y
                } else {
                    set y [expr {$top + 1}]
                }
                flop_group [format f%02d $flop_count] $x $y $low $compute_clock $spare_group_flops
                incr flop_count
                break
            }
        }
    }

    # second set at the tile corners in the loop region
    # a fix in the loop has little slack to spend on wire
    lassign [region_box $spare_loop_region] x0 y0 x1 y1
    set loop_count 0
    for {set row 1} {$row < $rows} {incr row} {
        for {set column 1} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + $column * $tile_width)}]
            set y [expr {round([$core yMin] + $row * $tile_height)}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            lassign [free_spot $x $y] x y
            gate_group [format l%02d $loop_count] $x $y
            incr loop_count
        }
    }

}

# fabric clock flip-flops at the median of the hclk flip-flops
set xs {}
set ys {}
dict for {name entry} [scan_flops $block] {
    lassign $entry inst clock
    if {$clock ne "hclk"} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set middle [expr {[llength $xs] / 2}]
lassign [free_spot [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]] x y
lassign [region_box $spare_fabric_region] x0 y0 x1 y1
if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    error "spares: the hclk flip-flops centre on [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um, outside the $spare_fabric_region region"
}
lassign [gate_group r00 $x $y] low top
flop_group r00 $x [expr {$top + 1}] $low $fabric_clock $spare_fabric_flops

global_connect
set_dont_touch $kept
puts [format "spares: %d gate groups, %d more in the loop region, %d flip-flop groups of %d on clk, %d flip-flops on hclk" \
          $gate_count $loop_count $flop_count $spare_group_flops $spare_fabric_flops]
