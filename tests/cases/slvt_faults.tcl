# expect: slvt_share
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lefs.tcl]
read_db $::env(DB)

# two in every five LVT logic cells become their SLVT twins, which takes the
# share well over the ceiling whatever it was before. the spare cells are kept
# from change and stay as they are.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $base] ||
        [string match FILLER* $base] || [string match DECAP* $base] || [$inst isDoNotTouch]} continue
    if {[incr count] % 5 >= 2} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
write_db $::env(FAULTY_DB)
