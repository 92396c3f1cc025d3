source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lefs.tcl]
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every layer in use is blocked over the die
set blocked $::env(LEF).blocked
write_abstract_lef -bloat_occupied_layers $blocked

# M7 reservation
# M7 is blocked only between the reserved channels, each the reserved track
# with its width and the layer's spacing to either side, so that the chip's
# router can lay the band-data bus over the block and nothing else
set m7 [[$block getTech] findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set stripes {}
set left [$die xMin]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_step} {
    set x [lindex $tracks $index]
    if {$x - $reach > $left} {
        lappend stripes [list $left [expr {$x - $reach}]]
    }
    set left [expr {$x + $reach}]
}
if {$left < [$die xMax]} {
    lappend stripes [list $left [$die xMax]]
}

proc um {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}

# supply pins
# the chip feeds the block from above, so the supply pins keep only their
# shapes on the top supply layer. the rails and straps below stay under the
# obstructions, where no chip wire can reach them from the side.
set top_level 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
                set top_level [[$sbox getTechLayer] getRoutingLevel]
                set supply_layer [[$sbox getTechLayer] getName]
            }
        }
    }
}

set handle [open $blocked]
set lines [split [read $handle] "\n"]
close $handle
set out [open $::env(LEF) w]
set in_obs 0
set skip 0
set supply_pin 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    if {$word eq "PIN"} {
        set supply_pin 0
    } elseif {$word eq "USE" && [lindex $words 1] in {POWER GROUND}} {
        set supply_pin 1
    } elseif {$supply_pin && $word eq "LAYER"} {
        set skip [expr {[lindex $words 1] ne $supply_layer}]
        if {$skip} continue
    } elseif {$supply_pin && $word eq "END"} {
        set skip 0
        if {[llength $words] == 2} { set supply_pin 0 }
    }
    if {$word eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
        set in_obs 0
        set skip 0
    } elseif {$in_obs && $word eq "LAYER"} {
        set skip [expr {[lindex [regexp -all -inline {\S+} $line] 1] eq $reserved_layer}]
        if {$skip} {
            puts $out $line
            foreach stripe $stripes {
                lassign $stripe from to
                puts $out "     RECT  [um $from] [um [$die yMin]] [um $to] [um [$die yMax]] ;"
            }
            continue
        }
    } elseif {$skip && $word eq "RECT"} {
        continue
    }
    puts $out $line
}
close $out
file delete $blocked
puts "abstract: $reserved_layer blocked in [llength $stripes] stripes around [expr {([llength $tracks] + $reserved_track_step - 1) / $reserved_track_step}] reserved tracks"
