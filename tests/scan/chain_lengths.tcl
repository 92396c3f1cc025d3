lassign $argv chain_list netlist args_out

# registers of the netlist
set registers {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*((SDF|DFF|DHL|DLL|ASYNC)\w*)\s+\\?(\S+)} $line -> master kind name]} {
        dict set registers $name $master
    }
}
close $handle

# chains as the flow wrote them
set lengths {}
set listed {}
set handle [open $chain_list]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock name
    if {$name eq ""} continue
    if {![dict exists $registers $name]} {
        error "chain $chain lists $name, which is no register of $netlist"
    }
    if {![string match SDFH* [dict get $registers $name]]} {
        error "chain $chain lists $name, a [dict get $registers $name] without scan input"
    }
    if {[dict exists $listed $name]} {
        error "$name is listed in chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
    dict incr lengths $chain
}
close $handle

# a register outside every chain would never be shifted, and the shift test
# could not see it
set missing {}
foreach name [dict keys $registers] {
    if {![dict exists $listed $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] registers are in no chain, such as [lindex $missing 0]"
}

set out [open $args_out w]
puts $out "+chains=[dict size $lengths]"
foreach chain [lsort -integer [dict keys $lengths]] {
    puts $out "+chain_length_$chain=[dict get $lengths $chain]"
}
close $out
puts "scan chains: [dict size $lengths] chains, [dict size $listed] registers, lengths [dict values $lengths]"
