# expect gates: gate_reach/fine
# expect flops: flop_reach/scale
# expect flops: spares/kept
# expect flops: spares/tied
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lefs.tcl]
source [file join [file dirname [info script]] .. .. scripts spare_procs.tcl]
read_db $::env(DB)

# every spare gate of the fine convolver's region goes, or every spare
# flip-flop of the dose scaler's. a single spare taken out would leave a
# neighbour a few microns away, and the check would pass.
lassign [dict get {gates {gate fine} flops {flop scale}} $::env(FAULT)] class region
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_class $inst] ne $class || [spare_region {*}[cell_centre $inst]] ne $region} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
puts "spare faults: $removed spare ${class}s of region $region removed"

# the copy without flip-flops also loses the keep of one spare gate and the
# tie of another's input
if {$::env(FAULT) eq "flops"} {
    set block [ord::get_db_block]
    [$block findInst spare_g00_nand2] setDoNotTouch 0
    set gate [$block findInst spare_g01_nand2]
    set iterm [$gate findITerm A]
    [$iterm getNet] setDoNotTouch 0
    $gate setDoNotTouch 0
    $iterm disconnect
    $gate setDoNotTouch 1
}
file mkdir [file dirname $::env(FAULTY_DB)]
write_db $::env(FAULTY_DB)
