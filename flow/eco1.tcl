# functional ECO 1, the output signature

# the new registers and their clock gate start at the output register's
# clock gate, whose tree leaf they share, and the other new cells at the
# centre of their pins
set eco_prefix eco1
set eco_anchor u_stream_out.u_tdata_gate.u_icg
set eco_cluster {u_out_signature.*}

# sites kept free to either side of each new cell
set eco_padding 1

# the new flops join the clk chain that passes the output register
set eco_stitch_beside u_stream_out.m_axis_tdata

# a net with wire on M7 that gains loads is tapped by this buffer beside
# its driver, input and output pin
set eco_tap_buffer BUFx2_ASAP7_75t_L
set eco_tap_pins {A Y}
