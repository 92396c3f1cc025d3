# the checks by which each stage's run ends under --no-guess
# once the port delays follow the tree, the AHB inputs that drive nothing are
# counted as ends that are not timed (STA-9764, and the check timed). those
# stages leave that check to the flow's own check of the constraints, which
# passes exactly those ports and stops on any other. the stages that load the
# slow and the fast corner let the last checks time the first corner where
# they name none (STA-1556). the router notes that no step meets the density
# rules of M5 in the technology LEF (DRT-9890), because metal fill is left to
# the chip. the metal-only change stage times the start on its parasitics and
# then moves pins onto nets (STA-3192), whose wires are extracted anew once
# they are routed.
proc stage_hook {stage} {
    set after_tree [list STA-9764 STA-1556]
    set routing [concat $after_tree DRT-9890]
    switch $stage {
        floorplan { check_run {clocked power_grid} }
        floorplan_ir { check_run power_grid }
        global_place { check_run {clocked timed} }
        detail_place { check_run {clocked timed placement power_grid} }
        cts { check_run -allow $after_tree {clocked placement power_grid} }
        global_route { check_run -allow $routing {clocked placement power_grid} }
        detail_route { check_run -allow $routing {clocked placement power_grid routed} }
        eco { check_run -allow $routing {clocked placement power_grid routed} }
        metal_eco { check_run -allow [concat $routing STA-3192] {clocked placement power_grid routed} }
        fill { check_run -allow $routing {placement power_grid routed} }
        extract { check_run -allow $routing clocked }
        default { error "no hook for stage $stage" }
    }
}

# the SRAMs' one typical view serves every corner of a session, so a session
# with two corners reads it twice
check_run -allow STA-1140

# hold repair at global route pads only the ends under the margin; without
# -hold_missed_only it keeps extra slack at ends that already meet it
proc hold_repair_options {stage} {
    expr {$stage eq "global_route" ? {-hold_missed_only} : {}}
}
