# port groups of the block, the clock ports aside. rst_n is left out,
# because it has a bound without clock latency in place of a budget, which a
# timing view can't carry. hresetn has the same bound, so only its hold is
# compared.
set port_groups {
    s_axis {s_axis_*}
    m_axis {m_axis_*}
    ahb {ahb_*}
    irq {irq}
    scan {scan_en scan_in[*] scan_out[*]}
    resets {hresetn}
}

# worst setup and hold slack in ps of the paths from each group's inputs and
# to its outputs, keyed by group, direction and check, or none where no path
# is constrained
proc port_slacks {} {
    global port_groups
    set found {}
    dict for {group patterns} $port_groups {
        set ports [get_ports $patterns]
        foreach direction {input output} side {-from -to} {
            set selected [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
            if {![llength $selected]} continue
            foreach check {setup hold} delay {max min} {
                set worst none
                foreach path [find_timing_paths $side $selected -path_delay $delay -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set found "$group $direction $check" $worst
            }
        }
    }
    return $found
}
