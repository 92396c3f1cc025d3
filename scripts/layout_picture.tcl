source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lefs.tcl]
read_def $::env(DEF)

# the top supply straps hide everything below them
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(HIDE_WIRING)]} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width $::env(WIDTH) {*}$options $::env(PICTURE)
