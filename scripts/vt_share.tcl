source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_db $::env(DB)

# threshold flavours of the standard cells
# the share counts logic, clock and repair cells. taps, fillers and decaps
# carry no function and the SRAMs are not standard cells, so they are left out.
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        error "vt share: [$master getName] is no ASAP7 standard cell"
    }
    dict incr counts $flavor
    incr total
}

set report [open $::env(REPORT) w]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$total ? double($slvt) / $total : 1.0}]
set ok [expr {$total > 0 && $share <= $slvt_share_ceiling}]
dict for {flavor count} $counts {
    set line [format "%-4s %7d cells, %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
    puts $line
    puts $report $line
}
set line [format "%-4s %-12s %d of %d cells SLVT, %.1f%%, at most %.0f%%" [expr {$ok ? "pass" : "FAIL"}] slvt_share \
              $slvt $total [expr {100 * $share}] [expr {100 * $slvt_share_ceiling}]]
puts $line
puts $report $line
close $report
if {!$ok} {
    exit 1
}
