# expect: FAIL chain 3:
lassign $argv netlist_in chain_list netlist_out

# the 201st and 901st flops of chain 3 trade scan inputs. the chain then
# skips 700 flops, which close into a loop of their own.
set chain 3
set positions {200 900}

set members {}
set handle [open $chain_list]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] number clock name
    if {$number == $chain} {
        lappend members $name
    }
}
close $handle

set handle [open $netlist_in]
set text [read $handle]
close $handle

# the first and last index of the net on a flop's SI pin
proc scan_input {text name} {
    regsub -all {\W} $name {\\&} quoted
    if {![regexp -indices "\\mSDFH\\w+ +\\\\?$quoted +\\(" $text match]} {
        error "no scan flop $name in the netlist"
    }
    set start [lindex $match 0]
    set end [string first ";" $text $start]
    set pin [string first ".SI(" $text $start]
    if {$pin < 0 || $pin > $end} {
        error "$name has no SI pin"
    }
    set first [expr {$pin + 4}]
    if {[string index $text $first] eq "\\"} {
        set last [string first " " $text $first]
    } else {
        set last [expr {[string first ")" $text $first] - 1}]
    }
    return [list $first $last]
}

set flops [lmap position $positions { lindex $members $position }]
set ranges [lmap flop $flops { scan_input $text $flop }]
set nets [lmap range $ranges { string range $text {*}$range }]

# the later pin is replaced first, so that the earlier indices stay valid
set order [lsort -integer -decreasing -index 0 [list [list {*}[lindex $ranges 0] [lindex $nets 1]] \
                                                    [list {*}[lindex $ranges 1] [lindex $nets 0]]]]
foreach edit $order {
    lassign $edit first last net
    set text [string replace $text $first $last $net]
}

set handle [open $netlist_out w]
puts $handle "// chain $chain broken by tests/cases/scan_si_swap.tcl"
puts -nonewline $handle $text
close $handle
puts "scan fault: SI of [lindex $flops 0] ([lindex $nets 0]) and [lindex $flops 1] ([lindex $nets 1]) swapped"
