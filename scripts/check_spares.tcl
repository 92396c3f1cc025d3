source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

# spares in bins of 10 um, and the cells that they serve
set bin 10.0
set regions [concat [dict keys $spare_regions] outside]
set counts {}
set spare_area 0.0
set cells {}
set bins {}
set loose {}
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set class [spare_class $inst]
    lassign [cell_centre $inst] x y
    if {$class eq ""} {
        if {![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
            lappend cells [list [string map {\\ ""} [$inst getName]] $x $y]
        }
        continue
    }
    if {[$inst isDoNotTouch] != ($class ne "flop")} {
        lappend loose [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"
            && [[$iterm getMTerm] getName] ne "SI"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict incr counts "[spare_region $x $y] $class"
    dict incr counts "all $class"
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$class in {gate flop}} {
        dict lappend bins "$class [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" [list $x $y]
    }
}

# the nearest spare of a class, by rings of bins around the cell's own. a
# ring r bins out lies more than (r - 1) bins away, so the search ends once
# the nearest found is no farther than the ring just searched.
proc nearest {class x y} {
    upvar #0 bins bins bin bin
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    set best ""
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$class $i $j"]} continue
                foreach point [dict get $bins "$class $i $j"] {
                    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                    }
                }
            }
        }
        if {$best ne "" && $best <= $ring * $bin} break
    }
    return $best
}

# counts and area
say [format "%-14s %6s %6s %6s %6s" region gates holds ties flops]
foreach region [concat $regions all] {
    set line [format "%-14s" $region]
    foreach class {gate hold tie flop} {
        append line [format " %6d" [expr {[dict exists $counts "$region $class"] ? [dict get $counts "$region $class"] : 0}]]
    }
    say $line
}
set total [tcl::mathop::+ {*}[lmap class {gate hold tie flop} { expr {[dict exists $counts "all $class"] ? [dict get $counts "all $class"] : 0} }]]
say [format "%d spare cells of %.1f um2, %d cells served" $total $spare_area [llength $cells]]
set found [lmap class {gate flop} { dict exists $counts "all $class" }]
verdict spares/present [expr {[lindex $found 0] && [lindex $found 1] && [llength $cells]}] \
    "spare gates, spare flip-flops and the cells that they serve are found"

# the flip-flops are left to the tree builder, and every other spare is kept
# from the optimiser
verdict spares/kept [expr {[llength $loose] == 0}] [expr {[llength $loose] ?
    "[llength $loose] spares kept the wrong way, such as [lindex $loose 0]" :
    "every spare but the flip-flops is kept from the optimiser"}]
verdict spares/tied [expr {[llength $open] == 0}] [expr {[llength $open] ?
    "[llength $open] spare inputs open, such as [lindex $open 0]" : "no spare input is open"}]

# reach
foreach {class limit noun} [list gate $spare_gate_reach "spare gate" flop $spare_flop_reach "spare flip-flop"] {
    if {![dict exists $counts "all $class"]} continue
    set worst {}
    foreach cell $cells {
        lassign $cell name x y
        set distance [nearest $class $x $y]
        if {$distance eq ""} {
            set distance Inf
        }
        set region [spare_region $x $y]
        foreach key [list overall $region] {
            if {![dict exists $worst $key] || $distance > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $distance $name $region]
            }
        }
    }
    foreach key [concat overall $regions] {
        if {![dict exists $worst $key]} continue
        lassign [dict get $worst $key] distance name region
        verdict ${class}_reach/$key [expr {$distance <= $limit}] \
            [format "%.1f um from %s (%s) to the nearest %s, at most %.0f um" $distance $name $region $noun $limit]
    }
}

close $report
if {$faults} {
    puts "spare check: $faults FAIL"
    exit 1
}
puts "spare check: pass"
