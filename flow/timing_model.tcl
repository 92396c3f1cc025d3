source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# constraints without the port drivers
# the view is written from the constraints less set_driving_cell, because the
# model would otherwise count the slow driver of the clock port into every
# arc, and the chip would read hold from the block as better than it is
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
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
