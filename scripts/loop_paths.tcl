# each lane's worst loop path on the routed block at the slow corner: its
# cells, how many are SLVT, and its delay split into cells and wires. the
# highest compute clock at which every loop keeps the margin follows from
# the slacks, since a loop path's delay does not depend on the period.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 45.0}]
set period [get_property [get_clocks clk] period]

set report [open $::env(REPORT) w]
proc say {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

set lanes {}
foreach cell [get_cells {*carry_error_q* *error_down_q*}] {
    if {![regexp {^u_requant\.g_lane\[([0-9]+)\]\.(?:g_down\.)?(?:carry_error_q|error_down_q)} [get_full_name $cell] -> lane]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { dict lappend lanes $lane $pin }
    }
}
if {[dict size $lanes] != 8} { error "expected 8 lanes of loop registers, found [dict size $lanes]" }

say [format "loop paths at SS, compute period %.1f ps, margin %.1f ps" $period $margin]
say [format "%-5s %8s %6s %5s %9s %9s %9s  %s" lane "slack" cells SLVT "cell ps" "wire ps" "clk-q ps" "start -> end"]
set worst 1e30
foreach lane [lsort -integer [dict keys $lanes]] {
    set path [lindex [find_timing_paths -to [dict get $lanes $lane] -path_delay max] 0]
    if {$path eq ""} { error "lane $lane: no timed loop path" }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set cells 0
    set slvt 0
    set cell_delay 0.0
    set wire_delay 0.0
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] pin]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $launch] -filter "lib_pin_name==CLK"]
    set previous [get_property [lindex $points 0] arrival]
    set clock_to_q [expr {$previous - [get_property $clock_pin arrival_max_rise]}]
    set previous_cell [get_full_name [get_cells -of_objects $launch]]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $step}]
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] ne $previous_cell} {
                incr cells
                if {[string match $slvt_cells [get_property $cell ref_name]]} { incr slvt }
                set previous_cell [get_full_name $cell]
            }
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
        set previous $arrival
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    say [format "%-5s %8.1f %6d %5d %9.1f %9.1f %9.1f  %s -> %s" $lane $slack $cells $slvt $cell_delay $wire_delay $clock_to_q $start $end]
}
set fastest [expr {$period - ($worst - $margin)}]
say [format "worst loop slack %.1f ps: every loop keeps %.1f ps down to a period of %.1f ps, %.3f GHz" \
         $worst $margin $fastest [expr {1000.0 / $fastest}]]
close $report
