# the pins stand where release 1.2 placed them, for every netlist and speed
# grade, so that each build fits the same chip floorplan. a derivative with
# an outline of its own reads a pin file of its own. the supply pins come
# from the power grid.
set pin_file [file join [file dirname [info script]] $pin_file_name]

# PIN_FILE names another file for the fault run
if {[info exists ::env(PIN_FILE)]} {
    set pin_file $::env(PIN_FILE)
}
set handle [open $pin_file]
set planned {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
        close $handle
        error "$pin_file: cannot read the line '$line'"
    }
    dict lappend planned [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

# the file and the netlist must name the same ports
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set unplanned [lmap port $ports { expr {[dict exists $planned $port] ? [continue] : $port} }]
set absent [lmap name [dict keys $planned] { expr {$name in $ports ? [continue] : $name} }]
if {[llength $unplanned] || [llength $absent]} {
    set unplanned [expr {[llength $unplanned] ? [join $unplanned {, }] : "none"}]
    set absent [expr {[llength $absent] ? [join $absent {, }] : "none"}]
    error "the netlist and $pin_file disagree, ports without a pin: $unplanned, pins without a port: $absent"
}

# the status stays PLACED, as the pin placer left it in release 1.2, so that
# the written DEF is unchanged
set tech [$block getTech]
foreach port $ports {
    set bterm [$block findBTerm $port]
    foreach shape [dict get $planned $port] {
        lassign $shape direction use layer_name left bottom right top
        if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
            error "$port is [$bterm getIoType] [$bterm getSigType] in the netlist and $direction $use in $pin_file"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$port is on $layer_name in $pin_file, which the technology lacks"
        }
        set box [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus PLACED
    }
}
puts "pins: [llength $ports] ports placed from [file tail $pin_file]"
