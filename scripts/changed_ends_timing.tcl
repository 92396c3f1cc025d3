source [file join [file dirname [info script]] .. flow setup.tcl]

# the changed nets and ends come from the metal-only change stage
read_db $::env(DB)
source $platform_dir/setRC.tcl
foreach view_corner $corners {
    read_spef -corner $view_corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc read_names {path} {
    set file [open $path]
    set names [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
    close $file
    return $names
}

proc exact {name} {
    string map {[ \\[ ] \\]} $name
}

set nets [get_nets [lmap name [read_names $::env(NETS)] { exact $name }]]
set listed [read_names $::env(ENDS)]
set report [open $::env(REPORT) w]
puts $report "changed ends in [file tail $::env(MODE_SDC)] on the extracted parasitics (worst slack in ps)"

set worst {}
set found {}
foreach view_corner $corners {
    foreach side {max min} {
        set paths [find_timing_paths -through $nets -path_delay $side -corner $view_corner \
                       -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            dict set found $name 1
            set key "$view_corner [dict get {max setup min hold} $side]"
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $name]
            }
        }
    }
}
set failed 0
dict for {key value} $worst {
    lassign $value slack name
    puts $report [format "%s: %.1f ps (%s)%s" $key $slack $name [expr {$slack < 0 ? ", FAIL" : ""}]]
    if {$slack < 0} {
        set failed 1
    }
}
# in shift mode the functional inputs of the scan flops are not timed, so a
# change in the functional logic alone leaves no path to report there
puts $report "[dict size $found] ends timed through [llength $nets] nets, [llength $listed] listed by the stage in func mode"
close $report
if {$failed} {
    error "a changed end has negative slack in [file tail $::env(MODE_SDC)]"
}
