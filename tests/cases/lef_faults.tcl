# expect: size
# expect: pin_table
# expect: pin_side
# expect: pin_layer
# expect: pin_file
# expect: pin/s_axis_tlast
# expect: supply/VSS
# expect: obstruction

set handle [open $::env(LEF)]
set lines [split [read $handle] "\n"]
close $handle

set out [open $::env(FAULTY_LEF) w]
set pin ""
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        OBS { set pin "" }
    }

    # the outline 0.192 um wider than the die
    if {[lindex $words 0] eq "SIZE"} {
        set line "  SIZE [format %.3f [expr {[lindex $words 1] + 0.192}]] BY [lindex $words 3] ;"
    }

    # irq moved onto M3, and hclk down to the south edge
    if {$pin eq "irq" && [lindex $words 0] eq "LAYER"} {
        set line [string map {M5 M3} $line]
    }
    if {$pin eq "hclk" && [lindex $words 0] eq "RECT"} {
        set line "        RECT  [lindex $words 1] 0 [lindex $words 3] 0.084 ;"
    }

    # s_axis_tlast moved 0.96 um north along the west edge, on its side and
    # layer, where only the pin file tells
    if {$pin eq "s_axis_tlast" && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] left bottom right top
        set line "        RECT  $left [format %.3f [expr {$bottom + 0.96}]] $right [format %.3f [expr {$top + 0.96}]] ;"
    }

    # VSS also on M8
    if {$pin eq "VSS" && [lindex $words 0] eq "PORT"} {
        puts $out $line
        puts $out "      LAYER M8 ;"
        puts $out "        RECT  10 10 12 130 ;"
        continue
    }

    # M3 left open
    if {$pin eq "" && $layer eq "M3" && [lindex $words 0] eq "RECT"} continue

    # a pin that no row of the pin table names
    if {[lindex $words 0] eq "OBS"} {
        puts $out "  PIN debug_out\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT  50 141.936 50.024 142.02 ;\n    END\n  END debug_out"
    }
    puts $out $line
}
close $out
