source [file join [file dirname [info script]] setup.tcl]
stage_hook fill
load_stage 7_eco
set block [ord::get_db_block]

# fillers
# decap cells take the wider gaps and plain fillers the rest. decaps placed
# after routing can break the spacing to wires already drawn, so the design
# rules are checked once they stand.
filler_placement $fill_cells
global_connect
check_placement -verbose

# design rules of the router's checker, fixed shapes included
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "fill: $markers design rule markers"

save_stage 8_fill
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v
check_srams_legal
check_supplies
