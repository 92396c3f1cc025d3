# expect: pins
# expect: pin/m_axis_tvalid
# expect: size
# expect: obstruction/M7

lassign $argv lef_path faulty_path
set handle [open $lef_path]
set lines [split [read $handle] "\n"]
close $handle

set out [open $faulty_path w]
set pin ""
set layer ""
set stripes 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        OBS { set pin "" }
        LAYER { set layer [lindex $words 1] }
    }

    # m_axis_tvalid moved 0.96 um south along the east edge, still on M4
    if {$pin eq "m_axis_tvalid" && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] left bottom right top
        set line "        RECT  $left [format %.3f [expr {$bottom - 0.96}]] $right [format %.3f [expr {$top - 0.96}]] ;"
    }

    # the outline one reserved-track period wider
    if {[lindex $words 0] eq "SIZE"} {
        set line "  SIZE [format %.3f [expr {[lindex $words 1] + 0.192}]] BY [lindex $words 3] ;"
    }

    # the first M7 stripe between reserved tracks narrowed by one track
    if {$pin eq "" && $layer eq "M7" && [lindex $words 0] eq "RECT" && [incr stripes] == 1} {
        lassign [lrange $words 1 4] left bottom right top
        set line "     RECT  $left $bottom [format %.3f [expr {$right - 0.064}]] $top ;"
    }

    puts $out $line
}
close $out
