source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_db $::env(DB)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set faults 0

proc verdict {item ok detail} {
    upvar #0 report report faults faults
    set line [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr faults }
}

proc bare_name {object} {
    string map {\\ ""} [$object getName]
}

source [file join [file dirname [info script]] scan_checks.tcl]

close $report
if {$faults} {
    puts "chain check: $faults FAIL"
    exit 1
}
puts "chain check: pass"
