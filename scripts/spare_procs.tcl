# spare cells by name, class and region

proc spare_class {inst} {
    if {![string match spare_* [$inst getName]]} {
        return ""
    }
    switch -glob [[$inst getMaster] getName] {
        SDFH* { return flop }
        HB* { return hold }
        TIE* { return tie }
        default { return gate }
    }
}

# the function is the last part of the name, less the number of a flip-flop
# or hold buffer within its group
proc spare_function {inst} {
    set function [lindex [split [$inst getName] _] end]
    if {[spare_class $inst] in {flop hold}} {
        set function [string trimright $function 0123456789]
    }
    return $function
}

# centre of a cell in um
proc cell_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_region {x y} {
    global spare_regions
    dict for {name box} $spare_regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}
