proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# the west and east pins start above the SRAMs that stand on those edges
proc edge_floor {side} {
    global pin_macro_clearance
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set floor 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {($side eq "left" && [$box xMin] == [$die xMin]) || ($side eq "right" && [$box xMax] == [$die xMax])} {
            set floor [expr {max($floor, [$box yMax])}]
        }
    }
    expr {$floor / double([$block getDbUnitsPerMicron]) + $pin_macro_clearance}
}

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# density in, west
set_io_pin_constraint -region left:[format %.3f [edge_floor left]]-[format %.3f $die_top] \
    -pin_names [port_names {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}]
set_io_pin_constraint -group -order -pin_names [port_names {s_axis_tdata[*]}]

# doses out, east
set_io_pin_constraint -region right:[format %.3f [edge_floor right]]-[format %.3f $die_top] \
    -pin_names [port_names {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready}]
set_io_pin_constraint -group -order -pin_names [port_names {m_axis_tdata[*]}]

# AHB, interrupt, clocks, resets and scan, north
set_io_pin_constraint -region top:* \
    -pin_names [port_names {ahb_* irq clk hclk rst_n hresetn scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers $side_pin_layers -ver_layers $north_pin_layers
