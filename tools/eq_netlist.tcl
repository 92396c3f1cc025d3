source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_db $::env(DB)

# the scan outputs are taken off because the RTL ties them low, and the tap
# cells are left out because they have no function
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
