source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

# parasitics before the constraints, as the sign-off timing reads them, so
# that the register named for the port delays is chosen on the routed delays
read_db $::env(DB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# the port delays count from the clock pin of one register, so an output's
# slack holds the reconvergence credit of the clock path that its launching
# register shares with that one. the view can't carry that credit, so each
# group's slack is also taken without it.
set credited [port_slacks]
set ::sta_crpr_enabled 0
set plain [port_slacks]
set ::sta_crpr_enabled 1

set out [open $::env(OUT) w]
dict for {key slack} $credited {
    set without [dict get $plain $key]
    set fields [lmap value [list $slack $without] { expr {$value eq "none" ? $value : [format %.2f $value]} }]
    puts $out [join [concat $key $fields] "\t"]
}

# mean arrival at the registers, and the early and late arrival at the
# register that the port delays count from
foreach clock {clk hclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $out [join [list clock $clock mean [format %.2f [mean_clock_arrival $clock]]] "\t"]
    puts $out [join [list clock $clock early [format %.2f [get_property $reference arrival_min_rise]]] "\t"]
    puts $out [join [list clock $clock late [format %.2f [get_property $reference arrival_max_rise]]] "\t"]
}
close $out
