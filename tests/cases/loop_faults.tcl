# expect: negative
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)

# twelve buffers in a row ahead of every loop register of lane 3
set block [ord::get_db_block]
foreach pin [get_pins {u_requant.g_lane[3].carry_error_q*/D}] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set location [[$iterm getInst] getLocation]
    for {set step 0} {$step < 12} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -location [lmap value $location { expr {$value / 1000.0} }] -buffer_name loop_fault
    }
}
write_db $::env(FAULTY_DB)
