source [file join [file dirname [info script]] setup.tcl]
stage_hook floorplan

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
check_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# flip-flops are counted at the area of their scan twins, which replace them
# right after the floorplan
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set twin [scan_twin_of [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# the width steps by whole reserved-track periods that also hold whole sites,
# so that the rows fill the core to the die's east edge
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set track_period [expr {round($width_step * $dbu)}]
set step $track_period
while {$step % [$row_site getWidth]} {
    incr step $track_period
}
set step [expr {$step / double($dbu)}]
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set core_inset [expr {$core_inset_rows * $row_height}]
if {[llength $frozen_outline]} {
    lassign $frozen_outline die_width die_height
} else {
    set die_width [expr {round(sqrt($core_area * $aspect_ratio) / $step) * $step}]
    set die_height [expr {(round($core_area / $die_width / $row_height) + 2 * $core_inset_rows) * $row_height}]
}
set core_top [expr {$die_height - $core_inset}]
set utilization [expr {($cell_area + $sram_area) / ($die_width * ($core_top - $core_inset))}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um%s, aspect %.3f, utilization %.1f%%" \
          $cell_area $sram_area $die_width $die_height [expr {[llength $frozen_outline] ? " (frozen)" : ""}] \
          [expr {$die_width / $die_height}] [expr {100 * $utilization}]]
odb::dbDoubleProperty_create $block start_utilization $utilization
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_inset $die_width $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs along the south edge
# the line buffer and the coarse row store stand in the south-west corner,
# mirrored so that their pins face east, and the edge-error memory in the
# south-east corner faces west. the four gain banks stand singly between them
# with their pins facing the logic on their west.
proc find_sram {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name at $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set line_buffer [find_sram fakeram_256x64 {^u_fine\.u_line_buffer\..*u_macro$}]
set coarse_rows [find_sram fakeram7_128x64 {^u_coarse\.u_coarse_rows\..*u_macro$}]
set edge_errors [find_sram fakeram7_256x32 {^u_requant\.u_edge_errors\..*u_macro$}]
set gain_banks {}
foreach bank {0 1 2 3} {
    lappend gain_banks [find_sram fakeram_256x128 "^u_scale\\.u_gain_map_$bank\\..*u_macro\$"]
}

# the SRAMs stand on the die's edge, below the core's first row, which
# place_macro refuses, so they are placed and fixed through the database
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

lassign [master_size $line_buffer] line_width line_height
place_sram $line_buffer 0 0 MY
place_sram $coarse_rows 0 [expr {$line_height + $sram_stack_gap}] MY

lassign [master_size $edge_errors] edge_width edge_height
place_sram $edge_errors [expr {$die_width - $edge_width}] 0 R0

lassign [master_size [lindex $gain_banks 0]] bank_width bank_height
set span [expr {4 * $bank_width + 3 * $gain_bank_gap}]
set bank_x [expr {$line_width + ($die_width - $edge_width - $line_width - $span) / 2}]
foreach bank $gain_banks {
    place_sram $bank [format %.3f $bank_x] 0 R0
    set bank_x [expr {$bank_x + $bank_width + $gain_bank_gap}]
}

# keep-outs
# rows stop a short halo from every SRAM, and a soft blockage along the pin
# side keeps global placement clear of the strip where hold buffers for the
# SRAM inputs will go
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -tap_prefix TAP_ -endcap_prefix ENDCAP_ \
    -halo_width_x $row_halo -halo_width_y $row_halo

foreach inst [concat [list $line_buffer $coarse_rows $edge_errors] $gain_banks] {
    set box [$inst getBBox]
    set depth [expr {round($pin_side_halo * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set keep_out [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    } else {
        set keep_out [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $keep_out setSoft
}

# band-data bus reservation
# every third M7 track, counted from the first at the west edge, is blocked
# over the full height for the chip's bus that crosses the block
set reserved [[$block getTech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved]
set track_xs [$track_grid getGridX]
set half_width [expr {[$reserved getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
for {set track 0} {$track < [llength $track_xs]} {incr track $reserved_track_step} {
    set x [lindex $track_xs $track]
    odb::dbObstruction_create $block $reserved [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
}

source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

check_srams_legal
check_supplies -floorplanning
save_stage 1_floorplan
