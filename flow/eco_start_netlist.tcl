source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lefs.tcl]
source [file join [file dirname [info script]] metal_eco_procs.tcl]

# the routed block's netlist, and the nets with wire on the layers that a
# change must leave as they are
read_db $::env(DB)
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(NETLIST)
set file [open $::env(FROZEN_NETS) w]
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [wire_atoms_on $net $eco_frozen_layers]]} {
        puts $file [$net getName]
    }
}
close $file
