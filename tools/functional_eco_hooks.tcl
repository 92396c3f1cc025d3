# the layout hooks of the flow, and those of the functional change stage
source [file join [file dirname [info script]] layout_hooks.tcl]

# the change stage ends with the checks of the metal-only change stage
rename stage_hook flow_stage_hook
proc stage_hook {stage} {
    if {$stage eq "functional_eco"} {
        flow_stage_hook metal_eco
    } else {
        flow_stage_hook $stage
    }
}

# the netlist update keeps every cell that still serves, gives new cells a
# place nearby and takes the wire off every net that it changes
proc eco_take_netlist {netlist} {
    update_netlist $netlist
}
