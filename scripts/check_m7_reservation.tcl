source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_db $::env(DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer $reserved_layer]
set report [open $::env(REPORT) w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc microns {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}

# reserved channels
# a bus wire on a reserved track needs the track's own width and the layer's
# spacing on both sides, so no block shape may reach into that channel
set tracks [[$block findTrackGrid $m7] getGridX]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_step} {
    lappend reserved [lindex $tracks $index]
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# the reserved track whose channel a span from left to right enters, or -1
proc channel_hit {left right} {
    upvar #0 reserved reserved reach reach tracks tracks reserved_track_step step
    set first [lindex $tracks 0]
    set period [expr {([lindex $tracks 1] - $first) * $step}]
    set index [expr {max(0, ($left - $reach - $first) / $period)}]
    for {} {$index < [llength $reserved]} {incr index} {
        set x [lindex $reserved $index]
        if {$x - $reach >= $right} break
        if {$left < $x + $reach && $right > $x - $reach} {
            return $x
        }
    }
    return -1
}

verdict routed/tracks [expr {[llength $reserved] > 0}] \
    "[llength $tracks] M7 tracks at a [microns $pitch] um pitch, [llength $reserved] reserved, each with a channel of [microns [expr {2 * $reach}]] um"

# the M7 boxes of a via placed at x y, empty if it has none
proc via_m7_boxes {via x y} {
    upvar #0 m7 m7
    set boxes {}
    if {$via ne "NULL"} {
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

# routed design
# signal wires and the vias that land on M7
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m7_pieces 0
set intruders {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set boxes [via_m7_boxes [$shape getTechVia] {*}[$shape getViaXY]]
        } elseif {[$shape getTechLayer] eq $m7} {
            set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
            continue
        }
        foreach box $boxes {
            lassign $box left bottom right top
            incr m7_pieces
            if {[channel_hit $left $right] >= 0} {
                lappend intruders "[$net getName] at x = [microns $left] to [microns $right], y = [microns $bottom]"
            }
        }
    }
}
verdict routed/signals [expr {[llength $intruders] == 0}] \
    "$m7_pieces M7 wire pieces and vias of signal nets, [llength $intruders] in a reserved channel[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# supply shapes
set supply_pieces 0
set supply_intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [via_m7_boxes [$sbox getTechVia] {*}[$sbox getViaXY]]
            } elseif {[$sbox getTechLayer] eq $m7} {
                set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box left bottom right top
                incr supply_pieces
                if {[channel_hit $left $right] >= 0} {
                    lappend supply_intruders "[$net getName] at x = [microns $left], y = [microns $bottom]"
                }
            }
        }
    }
}
verdict routed/supplies [expr {[llength $supply_intruders] == 0}] \
    "$supply_pieces M7 pieces of the supply stacks, [llength $supply_intruders] in a reserved channel[expr {[llength $supply_intruders] ? ", such as [lindex $supply_intruders 0]" : ""}]"

# obstructions that kept the router off the reserved tracks
set uncovered 0
foreach x $reserved {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box xMin] <= $x - [$m7 getWidth] / 2 && [$box xMax] >= $x + [$m7 getWidth] / 2 &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set covered 1
            break
        }
    }
    if {!$covered} { incr uncovered }
}
verdict routed/obstructions [expr {$uncovered == 0}] "$uncovered reserved tracks without a full-height obstruction"

# LEF abstract
# the abstract leaves every reserved channel open for the bus and blocks the
# free tracks over the full height, so that the chip's router can use the
# former and only the former
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    set handle [open $::env(LEF)]
    set text [read $handle]
    close $handle
    set scale [expr {double($dbu)}]

    set layer ""
    set section ""
    set m7_boxes {}
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set section pin }
            OBS { set section obs }
            END { if {[lindex $words 1] eq "" && $section eq "obs"} { set section "" } }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$layer eq $reserved_layer && $section ne ""} {
                    lappend m7_boxes [lmap value [lrange $words 1 4] { expr {round($value * $scale)} }]
                }
            }
        }
        if {[lindex $words 0] eq "SIZE"} {
            set size [list [expr {round([lindex $words 1] * $scale)}] [expr {round([lindex $words 3] * $scale)}]]
        }
    }
    verdict abstract/size [expr {[info exists size] && $size eq [list [$die dx] [$die dy]]}] \
        "[expr {[info exists size] ? "[microns [lindex $size 0]] x [microns [lindex $size 1]] um" : "no SIZE"}] against the die's [microns [$die dx]] x [microns [$die dy]] um"

    set open_hits {}
    foreach box $m7_boxes {
        lassign $box left bottom right top
        set x [channel_hit $left $right]
        if {$x >= 0} {
            lappend open_hits "[microns $left] to [microns $right] over the track at [microns $x]"
        }
    }
    verdict abstract/channels [expr {[llength $m7_boxes] > 0 && [llength $open_hits] == 0}] \
        "[llength $m7_boxes] M7 shapes, [llength $open_hits] in a reserved channel[expr {[llength $open_hits] ? ", such as [lindex $open_hits 0]" : ""}]"

    set open_free {}
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        if {$index % $reserved_track_step == 0} continue
        set x [lindex $tracks $index]
        set half [expr {[$m7 getWidth] / 2}]
        set covered 0
        foreach box $m7_boxes {
            lassign $box left bottom right top
            if {$left <= $x - $half && $right >= $x + $half && $bottom <= [$die yMin] && $top >= [$die yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend open_free [microns $x] }
    }
    verdict abstract/free_tracks [expr {[llength $open_free] == 0}] \
        "[llength $open_free] free tracks left open to the chip's router[expr {[llength $open_free] ? ", first at x = [lindex $open_free 0]" : ""}]"
}

close $report
if {$faults} {
    puts "M7 reservation: $faults FAIL"
    exit 1
}
puts "M7 reservation: pass"
