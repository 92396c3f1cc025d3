# expect: port_skew
# expect: sram_clock
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# the register that takes s_axis_tvalid is clocked three buffers late
set data_pin [lindex [get_fanout -from [get_ports s_axis_tvalid] -endpoints_only] 0]
set register [get_cells -of_objects $data_pin]
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
for {set step 0} {$step < 3} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] -buffer_name clock_fault
}

# the line buffer is clocked from the clock port, ahead of the whole tree
foreach inst [$block getInsts] {
    if {[string match {u_fine.u_line_buffer.*u_macro} [string map {\\ ""} [$inst getName]]]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect [[$block findBTerm clk] getNet]
    }
}
write_db $::env(FAULTY_DB)
