source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

read_db $::env(DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
dict for {key slack} [port_slacks] {
    puts $out [join [concat $key [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]] "\t"]
}
foreach clock {clk hclk} {
    puts $out [join [list clock $clock mean [format %.2f [mean_clock_arrival $clock]]] "\t"]
}
close $out
