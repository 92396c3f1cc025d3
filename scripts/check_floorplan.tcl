source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_db $::env(DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(REPORT) w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc microns {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}

proc bare_name {object} {
    string map {\\ ""} [$object getName]
}

# outline
set width [$die dx]
set height [$die dy]
set period [expr {round($width_step * $dbu)}]
verdict outline/origin [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die at [microns [$die xMin]] [microns [$die yMin]]"
verdict outline/width_step [expr {$width % $period == 0}] "width [microns $width] um, step $width_step um"
set aspect [expr {double($width) / $height}]
verdict outline/aspect [expr {abs($aspect - $aspect_ratio) <= 0.02 * $aspect_ratio}] [format "%.3f against %.2f" $aspect $aspect_ratio]

# utilization
# cells, taps and SRAMs over the core, fill left out
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / (double([$core dx]) * [$core dy])}]
verdict utilization/placed [expr {$placed <= $placed_utilization_ceiling}] \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_ceiling}]]
set start [odb::dbProperty_find $block start_utilization]
set ok [expr {$start ne "NULL" && abs([$start getValue] - $target_utilization) <= $utilization_tolerance}]
verdict utilization/start $ok [expr {$start eq "NULL" ? "no starting utilization recorded" :
    [format "%.1f%% at the floorplan, planned %.0f%%" [expr {100 * [$start getValue]}] [expr {100 * $target_utilization}]]}]

# SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [bare_name $inst] $inst
    }
}
proc sram {pattern} {
    upvar #0 srams srams
    set found [lsearch -all -inline -regexp [dict keys $srams] $pattern]
    if {[llength $found] != 1} {
        verdict sram/$pattern 0 "expected one SRAM, found [llength $found]"
        return ""
    }
    dict get $srams [lindex $found 0]
}
set line_buffer [sram {^u_fine\.u_line_buffer\..*u_macro$}]
set coarse_rows [sram {^u_coarse\.u_coarse_rows\..*u_macro$}]
set edge_errors [sram {^u_requant\.u_edge_errors\..*u_macro$}]
set gain_banks {}
foreach bank {0 1 2 3} {
    lappend gain_banks [sram "^u_scale\\.u_gain_map_$bank\\..*u_macro\$"]
}
verdict sram/count [expr {[dict size $srams] == 7}] "[dict size $srams] SRAMs"

set grid [$tech getManufacturingGrid]
set roles [list $line_buffer MY south-west $coarse_rows MY above-line-buffer $edge_errors R0 south-east]
foreach bank $gain_banks {
    lappend roles $bank R0 south
}
foreach {inst orient place} $roles {
    if {$inst eq ""} continue
    set name [bare_name $inst]
    set box [$inst getBBox]
    verdict sram/orientation [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], planned $orient"
    verdict sram/grid [expr {$grid <= 0 || ([$box xMin] % $grid == 0 && [$box yMin] % $grid == 0)}] "$name at [microns [$box xMin]] [microns [$box yMin]]"
    switch $place {
        above-line-buffer { set ok [expr {$line_buffer ne "" && [$box yMin] == [[$line_buffer getBBox] yMax] + round($sram_stack_gap * $dbu) && [$box xMin] == [$die xMin]}] }
        south-west { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] == [$die xMin]}] }
        south-east { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    verdict sram/edge $ok "$name lies at [microns [$box xMin]] [microns [$box yMin]], planned $place"
}
set previous_east [expr {$line_buffer eq "" ? 0 : [[$line_buffer getBBox] xMax]}]
set bank_index 0
foreach bank $gain_banks {
    if {$bank eq ""} continue
    set box [$bank getBBox]
    set gap [expr {[$box xMin] - $previous_east}]
    set ok [expr {$gap > 0}]
    if {$bank_index > 0} {
        set ok [expr {$ok && abs($gap / double($dbu) - $gain_bank_gap) <= 0.1 * $gain_bank_gap}]
    }
    verdict sram/order $ok "gain bank $bank_index starts [microns $gap] um east of its western neighbour"
    set previous_east [$box xMax]
    incr bank_index
}
if {$edge_errors ne ""} {
    verdict sram/order [expr {[[$edge_errors getBBox] xMin] > $previous_east}] "edge-error memory east of the gain banks"
}

# keep-outs
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
foreach {name inst} $srams {
    set box [$inst getBBox]
    set depth [expr {round($pin_side_halo * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set want [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    } else {
        set want [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set found 0
    foreach keep_out $soft {
        if {[$keep_out xMin] <= [lindex $want 0] && [$keep_out yMin] <= [lindex $want 1] &&
            [$keep_out xMax] >= [lindex $want 2] && [$keep_out yMax] >= [lindex $want 3]} {
            set found 1
        }
    }
    verdict keepout/pin_side $found "$name keeps $pin_side_halo um free on its pin side"

    set halo [expr {round($row_halo * $dbu) - 1}]
    set crossing 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
            [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
            incr crossing
        }
    }
    verdict keepout/rows [expr {$crossing == 0}] "$name: $crossing rows within $row_halo um"
}
set overlapping 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    foreach {name sram_inst} $srams {
        set box [$sram_inst getBBox]
        if {[$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin] && [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
            incr overlapping
        }
    }
}
verdict keepout/cells [expr {$overlapping == 0}] "$overlapping cells overlap an SRAM"

# pins
proc pin_side {box} {
    upvar #0 die die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "north"}]
    set layers [expr {$side eq "north" ? $north_pin_layers : $side_pin_layers}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set actual [pin_side $box]
            if {$actual ne $side || $layer ni $layers} {
                lappend misplaced "$name on $actual $layer"
            }
        }
    }
    if {$shapes == 0} { lappend misplaced "$name has no pin" }
    incr counted
}
verdict pins/sides_layers [expr {[llength $misplaced] == 0}] \
    "$counted ports; [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# routing layers
verdict routing/signal_layers [expr {$signal_layers eq "M2-M7"}] "signals on $signal_layers"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWireDecoder_begin $decoder [$net getWire]
    # opcodes 0 to 3 are path, junction, short and virtual wire, 12 ends
    while {[set opcode [odb::dbWireDecoder_next $decoder]] != 12} {
        if {$opcode <= 3 && [[odb::dbWireDecoder_getLayer $decoder] getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
odb::delete_dbWireDecoder $decoder
verdict routing/top_layer [expr {$high == 0}] "$high signal wire pieces above M7"

# M7 reservation
set m7 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend obstructions $box }
}
set missing {}
set blocked_free {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    set covered 0
    foreach box $obstructions {
        if {[$box xMin] <= $x - $half && [$box xMax] >= $x + $half && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set covered 1
            break
        }
    }
    if {$index % $reserved_track_step == 0 && !$covered} { lappend missing [microns $x] }
    if {$index % $reserved_track_step != 0 && $covered} { lappend blocked_free [microns $x] }
}
verdict m7/reserved [expr {[llength $missing] == 0}] \
    "[expr {([llength $tracks] + $reserved_track_step - 1) / $reserved_track_step}] reserved tracks, [llength $missing] without a full-height obstruction[expr {[llength $missing] ? ", first at x = [lindex $missing 0]" : ""}]"
verdict m7/free [expr {[llength $blocked_free] == 0}] "[llength $blocked_free] free tracks blocked"

set on_reserved 0
set stack_groups {}
set crowded 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set index [lsearch -exact -integer $tracks $x]
            if {$index < 0 || $index % $reserved_track_step == 0} {
                incr on_reserved
                continue
            }
            set key "[expr {$index / $reserved_track_step}],[$box yMin]"
            if {[dict exists $stack_groups $key]} { incr crowded }
            dict set stack_groups $key 1
        }
    }
}
verdict m7/stacks [expr {$on_reserved == 0 && $crowded == 0}] \
    "[dict size $stack_groups] M6 to M8 stacks, $on_reserved off the free tracks, $crowded sharing a group of three"

source [file join [file dirname [info script]] scan_checks.tcl]

close $report
if {$faults} {
    puts "floorplan check: $faults FAIL"
    exit 1
}
puts "floorplan check: pass"
