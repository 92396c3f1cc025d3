source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
foreach view_corner $corners {
    read_spef -corner $view_corner $build_dir/final.spef
}

# the port delays of the committed constraints follow the mean clock arrival
# through a helper of the sign-off command. writing them from the routed
# block turns each into a plain delay against a named register clock pin, so
# the chip can read the file without that helper.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
