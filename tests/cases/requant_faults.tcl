# expect: level_clamp: expected level 15
# expect: error_clamp: error 127
set source [lindex $argv 0]
set folder [lindex $argv 1]
file mkdir $folder
set channel [open $source]
set text [read $channel]
close $channel

# each copy loses one clamp of the diffusion loop
set faults {
    level_clamp {level_q <= loop_value[12] ? 4'd15 : loop_value[11:8];} {level_q <= loop_value[11:8];}
    error_clamp {carry_error_q <= loop_value[12] ? 8'sd127 : } {carry_error_q <= }
}

foreach {name original spoiled} $faults {
    if {[string first $original $text] < 0} {
        puts stderr "requant_faults: '$original' is not in $source"
        exit 1
    }
    set channel [open [file join $folder $name.sv] w]
    puts -nonewline $channel [string map [list $original $spoiled] $text]
    close $channel
}
