# expect: routed/signals
# expect: routed/supplies
# expect: abstract/channels
# expect: abstract/free_tracks
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lefs.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set tech [$block getTech]
set m7 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set top [[$block getDieArea] yMax]

# a signal wire on the reserved track 300, 20 um long
set x [lindex $tracks [expr {100 * $reserved_track_step}]]
set net [lindex [lmap candidate [$block getNets] { expr {[$candidate isSpecial] || [$candidate getWire] eq "NULL" ? [continue] : $candidate} }] 0]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x 40000
$encoder addPoint $x 60000
$encoder end

# a VDD piece in the channel of reserved track 600
set x [lindex $tracks [expr {200 * $reserved_track_step}]]
set half [expr {[$m7 getWidth] / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - $half}] 80000 [expr {$x + $half}] 81000 STRIPE

write_db $::env(FAULTY_DB)

# the abstract with one stripe widened over a reserved channel and another one
# dropped, which opens two free tracks
set handle [open $::env(LEF)]
set lines [split [read $handle] "\n"]
close $handle
set out [open $::env(FAULTY_LEF) w]
set in_m7 0
set stripe 0
foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set in_m7 [expr {$layer eq $reserved_layer}]
    }
    if {$in_m7 && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head left middle right tail]} {
        incr stripe
        if {$stripe == 50} continue
        if {$stripe == 80} {
            set line "$head$left$middle[format %.3f [expr {$right + 0.1}]]$tail"
        }
    }
    puts $out $line
}
close $out
