# the checks by which each stage's run ends under --no-guess
proc stage_hook {stage} {
    switch $stage {
        floorplan { check_run {clocked power_grid} }
        floorplan_ir { check_run power_grid }
        global_place { check_run {clocked timed} }
        detail_place { check_run {clocked timed placement power_grid} }
        default { error "no hook for stage $stage" }
    }
}
