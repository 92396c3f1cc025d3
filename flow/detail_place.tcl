source [file join [file dirname [info script]] setup.tcl]
stage_hook detail_place
load_stage 3_scan_stitch
set_dont_use $slvt_cells

# every port that switches gets its own buffer, and scan_en and the other
# wide nets get their buffer trees
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_srams_legal
check_supplies
save_stage 4_detail_place
