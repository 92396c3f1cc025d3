# expect: irq
# expect: debug_out

lassign $argv pin_path faulty_path
set handle [open $pin_path]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set out [open $faulty_path w]
foreach line $lines {
    # irq left out
    if {[lindex [regexp -all -inline {\S+} $line] 0] eq "irq"} continue
    puts $out $line
}

# a pin for a port that the netlist lacks
puts $out "debug_out OUTPUT SIGNAL M5 50.016 141.936 50.040 142.020"
close $out
