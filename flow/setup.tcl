source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir/reports

# a stage may be given extra steps, and its hold repair extra options, by
# the tool that runs it
proc stage_hook {stage} {}
proc hold_repair_options {stage} { return {} }
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# technology and cells
source [file join [file dirname [info script]] lefs.tcl]

# timing views, the slow corner unless a step asks for others. with several
# corners each gets its own views, and the SRAMs' typical view serves all.
set corners SS
foreach variable {CORNER CORNERS} {
    if {[info exists ::env($variable)]} {
        set corners $::env($variable)
    }
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach flavor $cell_flavors {
        set vt [dict get {L LVT SL SLVT R RVT} $flavor]
        foreach group [list AO_${vt}_${view_corner}_nldm_211120.lib.gz INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz \
                           OA_${vt}_${view_corner}_nldm_211120.lib.gz SEQ_${vt}_${view_corner}_nldm_220123.lib \
                           SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz] {
            read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach master $sram_masters {
        read_liberty {*}$corner_option $platform_dir/lib/NLDM/$master.lib
    }
}
set_dont_use $dont_use_cells

# every endpoint must be timed and every input delayed
# once the port delays follow the tree, an input port that drives nothing (an
# AHB field that the slave ignores) is listed as an unconstrained endpoint. it
# has no path to time, so it is left out here.
proc idle_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

proc check_constraints {} {
    with_output_to_variable findings {check_setup -verbose}
    set kept {}
    foreach section [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $findings] {
        set lines [split $section "\n"]
        set items [lmap line [lrange $lines 1 end] { expr {[idle_input [string trim $line]] ? [continue] : $line} }]
        if {[llength $items] || [llength $lines] == 1} {
            lappend kept [join [concat [lrange $lines 0 0] $items] "\n"]
        }
    }
    if {[llength $kept] || ![regexp {Warning:} $findings] && [string trim $findings] ne ""} {
        puts $findings
        error "constraints leave paths untimed"
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc load_stage {name} {
    global build_dir platform_dir
    read_db $build_dir/$name.odb
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
}

proc scan_twin_of {master_name} {
    global scan_twin
    if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavor] || ![dict exists $scan_twin $base]} {
        return ""
    }
    return [dict get $scan_twin $base]$flavor
}

# an SRAM must be placed inside the die, unturned or mirrored about y, on the
# manufacturing grid and clear of every other SRAM
proc check_srams_legal {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [expr {round([[$block getTech] getManufacturingGrid])}]
    set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach inst $srams {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name leaves the die"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $srams {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal SRAM placement: [join $faults {; }]"
    }
}

# every supply pin must sit on its net, and each net must be one connected grid
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}
