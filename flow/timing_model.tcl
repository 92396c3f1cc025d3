source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# constraints without the port drivers
# the view is written from the constraints less set_driving_cell, because the
# model would otherwise count the slow driver of the clock port into every
# arc, and the chip would read hold from the block as better than it is
source [file join [file dirname [info script]] constraints_text.tcl]
set constraints [constraints_text $::env(SDC)]
set view_sdc [file rootname $::env(LIB)].sdc
set handle [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $handle $line
    }
}
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB)
file delete $view_sdc

# on-chip variation of the clock-to-output arcs
# the model writer derates the setup and hold arcs but leaves the delay arcs
# nominal, which would make every output read about 5% faster late and
# slower early than in the block. the constraints' global derates are applied
# here, late to the groups without an sdf_cond and early to those with one.
set derates {}
foreach line [split $constraints "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+-net_delay\s+([0-9.]+)\s*$} $line -> side factor]} {
        dict set derates $side $factor
    }
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
    error "no global early and late derate in $::env(SDC)"
}

proc scale_delays {group factor} {
    set scaled ""
    set in_delay 0
    foreach line [split $group "\n"] {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set in_delay 1
        } elseif {$in_delay && [regexp {^\s*\}} $line]} {
            set in_delay 0
        } elseif {$in_delay && [regexp {"} $line]} {
            set line [join [lmap token [regexp -all -inline {[0-9.]+|[^0-9.]+} $line] {
                expr {[string is double -strict $token] ? [format %.2f [expr {$token * $factor}]] : $token}
            }] ""]
        }
        append scaled $line "\n"
    }
    return $scaled
}

set handle [open $::env(LIB)]
set library [read $handle]
close $handle
set rewritten ""
set group ""
set depth 0
set scaled_arcs 0
foreach line [split [string trimright $library "\n"] "\n"] {
    if {!$depth} {
        if {![regexp {^\s*timing\(\) \{} $line]} {
            append rewritten $line "\n"
            continue
        }
        set group ""
    }
    append group $line "\n"
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
        if {[regexp {timing_type : (rising_edge|falling_edge);} $group]} {
            set side [expr {[regexp {sdf_cond} $group] ? "early" : "late"}]
            set group [scale_delays $group [dict get $derates $side]]
            incr scaled_arcs
        }
        append rewritten $group
    }
}
if {!$scaled_arcs} {
    error "no clock-to-output arc in $::env(LIB)"
}
set note "clock-to-output delays derated [dict get $derates early] early and [dict get $derates late] late after the model was written"
set rewritten [regsub {comment : "[^"]*";} $rewritten "comment : \"$note\";"]
set handle [open $::env(LIB) w]
puts -nonewline $handle $rewritten
close $handle
puts "derated $scaled_arcs clock-to-output arcs"
