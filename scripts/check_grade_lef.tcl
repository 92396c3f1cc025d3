if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_grade_lef.tcl BASE_LEF GRADE_LEF REPORT"
    exit 2
}
lassign $argv base_lef grade_lef report_path

# abstract
# rectangles are kept in database units, so that equal shapes compare equal
# whatever the number format. a statement that is not read stops the check.
proc read_abstract {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set dbu 0
    set macros 0
    set size {}
    set pins {}
    set obstructions {}
    set section ""
    set pin ""
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "" || [string match #* $keyword]} continue
        switch -- $section {
            pin {
                switch -- $keyword {
                    DIRECTION - USE { dict set pins $pin [string tolower $keyword] [lindex $words 1] }
                    PORT {}
                    LAYER { set layer [lindex $words 1] }
                    RECT { dict with pins $pin { lappend shapes [list $layer {*}[to_dbu $dbu [lrange $words 1 end] $path]] } }
                    END {
                        if {[llength $words] == 2} {
                            if {[lindex $words 1] ne $pin} { error "$path: pin $pin ends as [lindex $words 1]" }
                            set section ""
                        }
                    }
                    default { dict with pins $pin { lappend other [join $words] } }
                }
            }
            obs {
                switch -- $keyword {
                    LAYER { set layer [lindex $words 1] }
                    RECT { dict lappend obstructions $layer [to_dbu $dbu [lrange $words 1 end] $path] }
                    END { set section "" }
                    default { error "$path: obstruction statement '[join $words]' is not read" }
                }
            }
            default {
                switch -- $keyword {
                    DATABASE { set dbu [lindex $words 2] }
                    MACRO { incr macros }
                    SIZE { set size [to_dbu $dbu [list [lindex $words 1] [lindex $words 3]] $path] }
                    PIN {
                        set section pin
                        set pin [lindex $words 1]
                        dict set pins $pin {direction {} use {} shapes {} other {}}
                    }
                    OBS { set section obs }
                }
            }
        }
    }
    if {$macros != 1} {
        error "$path holds $macros macros, not one"
    }
    dict for {name fields} $pins {
        dict set pins $name shapes [lsort [dict get $fields shapes]]
    }
    dict for {name boxes} $obstructions {
        dict set obstructions $name [lsort $boxes]
    }
    dict create dbu $dbu size $size pins $pins obstructions $obstructions
}

proc to_dbu {dbu values path} {
    if {!$dbu} {
        error "$path gives shapes before its database units"
    }
    lmap value $values {
        if {![string is double -strict $value]} { error "$path: cannot read '$values'" }
        expr {round($value * $dbu)}
    }
}

set base [read_abstract $base_lef]
set grade [read_abstract $grade_lef]
set dbu [dict get $base dbu]
if {[dict get $grade dbu] != $dbu} {
    error "the abstracts use [dict get $base dbu] and [dict get $grade dbu] database units a micron"
}

set report [open $report_path w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc microns {values} {
    upvar #0 dbu dbu
    join [lmap value $values { format %.3f [expr {$value / double($dbu)}] }]
}

proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc shape_text {shape} {
    if {![llength $shape]} { return "nothing" }
    return "[lindex $shape 0] ([microns [lrange $shape 1 end]])"
}

# outline
verdict size [expr {[dict get $base size] eq [dict get $grade size]}] \
    "[microns [dict get $grade size]] um against [microns [dict get $base size]] um of the 1.0 GHz block"

# pins
set base_pins [dict get $base pins]
set grade_pins [dict get $grade pins]
set differing 0
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $grade_pins]]] {
    if {![dict exists $grade_pins $name]} {
        verdict pin/$name 0 "missing from the grade"
        incr differing
        continue
    }
    if {![dict exists $base_pins $name]} {
        verdict pin/$name 0 "not a pin of the 1.0 GHz block"
        incr differing
        continue
    }
    set changes {}
    foreach field {direction use other} {
        set was [dict get $base_pins $name $field]
        set now [dict get $grade_pins $name $field]
        if {$was ne $now} {
            lappend changes "$field [join $now {, }] against [join $was {, }]"
        }
    }
    set was [dict get $base_pins $name shapes]
    set now [dict get $grade_pins $name shapes]
    if {$was ne $now} {
        set index 0
        while {[lindex $was $index] eq [lindex $now $index]} { incr index }
        lappend changes "[count [llength $now] shape] against [llength $was], first differing\
            [shape_text [lindex $now $index]] against [shape_text [lindex $was $index]]"
    }
    if {[llength $changes]} {
        verdict pin/$name 0 [join $changes {; }]
        incr differing
    }
}
set shape_count 0
dict for {name fields} $base_pins {
    incr shape_count [llength [dict get $fields shapes]]
}
verdict pins [expr {$differing == 0 && [dict size $base_pins] > 0}] \
    "$differing of [dict size $base_pins] pins differ ($shape_count shapes in the 1.0 GHz abstract)"

# obstructions
set base_obstructions [dict get $base obstructions]
set grade_obstructions [dict get $grade obstructions]
foreach layer [lsort -unique [concat [dict keys $base_obstructions] [dict keys $grade_obstructions]]] {
    set was [expr {[dict exists $base_obstructions $layer] ? [dict get $base_obstructions $layer] : {}}]
    set now [expr {[dict exists $grade_obstructions $layer] ? [dict get $grade_obstructions $layer] : {}}]
    set detail "[count [llength $now] rectangle] against [llength $was]"
    if {$was ne $now} {
        set index 0
        while {[lindex $was $index] eq [lindex $now $index]} { incr index }
        append detail ", first differing ([microns [lindex $now $index]]) against ([microns [lindex $was $index]])"
    }
    verdict obstruction/$layer [expr {$was eq $now}] $detail
}
if {![dict size $base_obstructions]} {
    verdict obstruction 0 "the 1.0 GHz abstract has no obstruction"
}

close $report
if {$faults} {
    puts "grade abstract: $faults FAIL"
    exit 1
}
puts "grade abstract: pass, equal to the 1.0 GHz block's"
