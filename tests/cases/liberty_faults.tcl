# expect: insertion/hclk
# expect: setup/irq/output
# expect: hold/irq/output
# expect: setup/s_axis/output

set handle [open $::env(LIB)]
set library [read $handle]
close $handle

# the latest hclk arrival raised by 10 ps
set at [string first {pin("hclk")} $library]
set at [string first {timing_type : max_clock_tree_path;} $library $at]
regexp -start $at -indices {values\("([^,"]+)} $library -> first
set value [string range $library {*}$first]
set library [string replace $library {*}$first [format %.2f [expr {$value + 10}]]]

# every clock-to-output delay of irq 50 ps longer
set start [string first {pin("irq")} $library]
set end [string first "    pin(" $library [expr {$start + 1}]]
set irq [string range $library $start [expr {$end - 1}]]
set slower ""
set rest $irq
while {[regexp -indices {cell_(?:rise|fall)\(\w+\) \{\s*values\(([^)]*)\)} $rest whole numbers]} {
    append slower [string range $rest 0 [expr {[lindex $numbers 0] - 1}]]
    foreach token [regexp -all -inline {[0-9.]+|[^0-9.]+} [string range $rest {*}$numbers]] {
        append slower [expr {[string is double -strict $token] ? [format %.2f [expr {$token + 50}]] : $token}]
    }
    set rest [string range $rest [expr {[lindex $numbers 1] + 1}] end]
}
append slower $rest
set library [string replace $library $start [expr {$end - 1}] $slower]

# the late clock-to-output arcs of s_axis_tready back to nominal
set start [string first {pin("s_axis_tready")} $library]
set end [string first "    pin(" $library [expr {$start + 1}]]
set nominal {}
set late 0
set in_delay 0
foreach line [split [string range $library $start [expr {$end - 1}]] "\n"] {
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set late 1
    } elseif {[regexp {sdf_cond} $line]} {
        set late 0
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay 1
    } elseif {$in_delay && [regexp {^\s*\}} $line]} {
        set in_delay 0
    } elseif {$in_delay && $late} {
        set line [join [lmap token [regexp -all -inline {[0-9.]+|[^0-9.]+} $line] {
            expr {[string is double -strict $token] ? [format %.2f [expr {$token / 1.05}]] : $token}
        }] ""]
    }
    lappend nominal $line
}
set library [string replace $library $start [expr {$end - 1}] [join $nominal "\n"]]

set handle [open $::env(FAULTY_LIB) w]
puts -nonewline $handle $library
close $handle
