source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
source [file join [file dirname [info script]] doc_tables.tcl]
read_db $::env(DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(REPORT) w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc microns {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}

# abstract
set pins {}
set obstructions {}
set handle [open $::env(LEF)]
set section ""
set pin ""
set layer ""
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin use SIGNAL
            dict set pins $pin direction ""
            dict set pins $pin shapes {}
        }
        USE { if {$section eq "pin"} { dict set pins $pin use [string trimright [lindex $words 1] ";"] } }
        DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [string trimright [lindex $words 1] ";"] } }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set box [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes [list $layer {*}$box] }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $box
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
            if {$section eq "obs" && [llength $words] == 1} { set section "" }
        }
    }
}
close $handle

# outline
set die_size [list [microns [$die dx]] [microns [$die dy]]]
verdict size [expr {[info exists size] && [lmap value $size { format %.3f $value }] eq $die_size}] \
    "[expr {[info exists size] ? "SIZE [join $size { by }]" : "no SIZE"}] against the die's [join $die_size { by }] um"

# signal pins
# each pin takes the first row of the integration notes' pin table whose
# pattern matches its name, and must stand on that row's side and layers
proc side_of {box} {
    upvar #0 die die
    lassign $box left bottom right top
    if {$left <= [$die xMin]} { return west }
    if {$right >= [$die xMax]} { return east }
    if {$top >= [$die yMax]} { return north }
    if {$bottom <= [$die yMin]} { return south }
    return inside
}

set rows [doc_table $::env(INTEGRATION) Ports]
set uncovered {}
set misplaced {}
set wrong_layer {}
set signal_count 0
dict for {name fields} $pins {
    if {[dict get $fields use] in {POWER GROUND}} continue
    incr signal_count
    set found {}
    foreach row $rows {
        lassign $row patterns side layers
        foreach pattern [split $patterns ,] {
            if {[string match [string trim $pattern] $name]} {
                set found [list $side [lmap layer [split $layers ,] { string trim $layer }]]
                break
            }
        }
        if {[llength $found]} break
    }
    if {![llength $found]} {
        lappend uncovered $name
        continue
    }
    lassign $found side layers
    foreach shape [dict get $fields shapes] {
        set layer [lindex $shape 0]
        set at [side_of [lrange $shape 1 4]]
        if {$at ne $side} {
            lappend misplaced "$name on the $at side, not $side"
        }
        if {$layer ni $layers} {
            lappend wrong_layer "$name on $layer, not [join $layers { or }]"
        }
    }
    if {![llength [dict get $fields shapes]]} {
        lappend misplaced "$name has no shape"
    }
}
verdict pin_table [expr {$signal_count > 0 && ![llength $uncovered]}] \
    "$signal_count signal pins, [llength $uncovered] not in the pin table[expr {[llength $uncovered] ? ", such as [lindex $uncovered 0]" : ""}]"
verdict pin_side [expr {![llength $misplaced]}] \
    "[llength $misplaced] pin shapes off their side[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
verdict pin_layer [expr {![llength $wrong_layer]}] \
    "[llength $wrong_layer] pin shapes off their layers[expr {[llength $wrong_layer] ? ", such as [lindex $wrong_layer 0]" : ""}]"

# signal pins against the pin file
# every signal pin must have the direction, use, layers and rectangles that the
# floorplan's pin file gives its port, and no more
set planned {}
set handle [open $::env(PIN_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
        error "$::env(PIN_FILE): cannot read the line '$line'"
    }
    lassign $fields name direction use layer
    dict lappend planned $name [list $direction $use $layer {*}[lmap value [lrange $fields 4 7] { expr {round($value * $dbu)} }]]
}
close $handle

proc shape_text {shape} {
    lassign $shape direction use layer left bottom right top
    format "%s %s %s (%s %s %s %s)" $direction $use $layer [microns $left] [microns $bottom] [microns $right] [microns $top]
}

set off_plan 0
set compared 0
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $planned]]] {
    if {[dict exists $pins $name] && [dict get $pins $name use] in {POWER GROUND}} continue
    incr compared
    if {![dict exists $pins $name]} {
        verdict pin/$name 0 "in the pin file, missing from the abstract"
        incr off_plan
        continue
    }
    if {![dict exists $planned $name]} {
        verdict pin/$name 0 "in the abstract, missing from the pin file"
        incr off_plan
        continue
    }
    set kind [list [dict get $pins $name direction] [dict get $pins $name use]]
    set actual [lsort [lmap shape [dict get $pins $name shapes] { list {*}$kind {*}$shape }]]
    set wanted [lsort [dict get $planned $name]]
    if {$actual ne $wanted} {
        verdict pin/$name 0 "[join [lmap shape $actual { shape_text $shape }] {, }] in the abstract,\
            [join [lmap shape $wanted { shape_text $shape }] {, }] in the pin file"
        incr off_plan
    }
}
verdict pin_file [expr {$compared > 0 && $off_plan == 0}] \
    "$off_plan of $compared signal pins differ from [file tail $::env(PIN_FILE)]"

# supply pins
# the top supply layer is the highest layer that the routed block's supply
# nets use
set top_level 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set level [[$sbox getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                set top_level $level
                set supply_layer [[$sbox getTechLayer] getName]
            }
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    if {[dict exists $pins $net]} {
        set layers [lsort -unique [lmap shape [dict get $pins $net shapes] { lindex $shape 0 }]]
    }
    verdict supply/$net [expr {[info exists supply_layer] && $layers eq [list $supply_layer]}] \
        "shapes on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}], the top supply layer being [expr {[info exists supply_layer] ? $supply_layer : "unknown"}]"
}

# obstructions
# each routing layer below the reserved one must be blocked over the whole
# die. the reserved layer is held by the check of the M7 reservation, which
# reads the same abstract.
set open_layers {}
set reserved_level [[$tech findLayer $reserved_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level >= $reserved_level} continue
    set covered 0
    if {[dict exists $obstructions [$layer getName]]} {
        foreach box [dict get $obstructions [$layer getName]] {
            lassign $box left bottom right top
            if {$left <= [$die xMin] && $bottom <= [$die yMin] && $right >= [$die xMax] && $top >= [$die yMax]} {
                set covered 1
            }
        }
    }
    if {!$covered} { lappend open_layers [$layer getName] }
}
verdict obstruction [expr {![llength $open_layers]}] \
    "layers below $reserved_layer not blocked over the die: [expr {[llength $open_layers] ? [join $open_layers {, }] : "none"}]"

close $report
if {$faults} {
    puts "LEF abstract: $faults FAIL"
    exit 1
}
puts "LEF abstract: pass"
