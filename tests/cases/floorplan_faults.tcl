# expect: sram/orientation
# expect: pins/sides_layers
# expect: m7/reserved
# expect: keepout/pin_side
# expect: scan/chains
# expect: scan/coverage
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lefs.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set tech [$block getTech]

# a gain bank turned upside down
foreach inst [$block getInsts] {
    if {[string match {u_scale.u_gain_map_2.*u_macro} [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus LOCKED
    }
}

# the valid input moved to M7
set bterm [$block findBTerm s_axis_tvalid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin [$tech findLayer M7] 10000 [expr {$top - 100}] 10032 $top
$bpin setPlacementStatus PLACED

# one reserved track opened
odb::dbObstruction_destroy [lindex [$block getObstructions] 10]

# the pin-side keep-out of one SRAM removed
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}

# chain 3 cut at its tenth flop
set handle [open $build_dir/scan_chains.txt]
set victim [lindex [lsearch -all -inline -index 0 [split [string trim [read $handle]] "\n"] 3] 9 2]
close $handle
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $victim} {
        [$inst findITerm SI] disconnect
    }
}

file mkdir [file dirname $::env(FAULTY_DB)]
write_db $::env(FAULTY_DB)
