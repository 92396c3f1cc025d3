source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
source [file join [file dirname [info script]] .. flow scan_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
read_db $::env(DB)

# one line a spare, at its cell centre
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    set class [spare_class $inst]
    if {$class eq ""} continue
    lassign [cell_centre $inst] x y
    set clock ""
    if {$class eq "flop"} {
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "spare inventory: [$inst getName] is clocked by no port"
        }
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [spare_function $inst] \
                      [format %.3f $x] [format %.3f $y] [spare_region $x $y] $clock]
}
if {[llength $rows] == 0} {
    error "spare inventory: no spare cells in $::env(DB)"
}

set handle [open $::env(INVENTORY) w]
puts $handle "name,cell,function,x_um,y_um,region,clock"
foreach row [lsort -index 0 $rows] {
    puts $handle [join $row ,]
}
close $handle
puts "spare inventory: [llength $rows] spares"
