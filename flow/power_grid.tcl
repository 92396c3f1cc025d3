add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the two nets alternate on every strap layer, each strap half a pitch from
# its neighbours of the other net
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# the M5 straps run out to the die's south edge, since the SRAMs stand
# below the core's first row and their lowest M4 rails meet M5 nowhere else
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
        -offset [dict get $strap offset] -spacing [expr {$pitch / 2 - $width}] \
        {*}[expr {$layer eq "M5" ? "-extend_to_boundary" : ""}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM rails
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 to M8 stacks
# M6 and M8 straps run the same way and M7 carries signals and the reserved
# bus tracks, so the two are joined by short stacks on free M7 tracks only,
# one in every few groups of three tracks. two stacks never share a group
# because V6 cuts on neighbouring tracks break the cut spacing.
set tech [$block getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half [expr {[$m7 getWidth] / 2}]
set cut_pitch [expr {round($stack_cut_pitch * $dbu)}]
foreach box [$via67 getBoxes] {
    if {[$box getTechLayer] eq $m7} {
        set m7_reach [expr {$cut_pitch + [$box yMax]}]
    }
}

proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks [odb::dbSWire_create $net ROUTED]
    set lower [strap_boxes $net $m6]
    foreach upper [strap_boxes $net $m8] {
        foreach strap $lower {
            if {[$strap yMin] < [$upper yMin] || [$strap yMax] > [$upper yMax]} continue
            set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
            set left [expr {max([$strap xMin], [$upper xMin])}]
            set right [expr {min([$strap xMax], [$upper xMax])}]
            for {set track 1} {$track < [llength $m7_tracks]} {incr track [expr {$reserved_track_step * $stack_group_step}]} {
                set x [lindex $m7_tracks $track]
                if {$x - $m7_half < $left || $x + $m7_half > $right} continue
                odb::dbSBox_create $stacks $m7 [expr {$x - $m7_half}] [expr {$y - $m7_reach}] \
                    [expr {$x + $m7_half}] [expr {$y + $m7_reach}] STRIPE
                foreach offset [list -$cut_pitch 0 $cut_pitch] {
                    odb::dbSBox_create $stacks $via67 $x [expr {$y + $offset}] STRIPE
                    odb::dbSBox_create $stacks $via78 $x [expr {$y + $offset}] STRIPE
                }
            }
        }
    }
}
