source [file join [file dirname [info script]] setup.tcl]
stage_hook global_place
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT is left to timing repair after the clock tree
set_dont_use $slvt_cells

global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source [file join [file dirname [info script]] spares.tcl]
save_stage 2_global_place

source [file join [file dirname [info script]] scan_stitch.tcl]
check_constraints
save_stage 3_scan_stitch
