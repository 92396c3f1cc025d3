set_units -time ps -capacitance fF

# the compute clock's period and the bound on crossings and on rst_n, in ps.
# a speed grade's constraints set them before reading this file.
if {![info exists ::clk_period]} { set ::clk_period 1000 }
if {![info exists ::crossing_bound]} { set ::crossing_bound 1000 }

# compute clock
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are characterized at the typical corner only, so their
# delays and setup checks carry a 10% derate in place of the 5% above.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay -cell_check 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_load 10 [get_ports {scan_out[*]}]

# port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock edge before it
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# density in
set density_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_edge -max 400 $density_in
set_input_delay {*}$clk_edge -min 0 $density_in
set_output_delay {*}$clk_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# dose out
set dose_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_edge -max 500 $dose_out
set_output_delay {*}$clk_edge -min 0 $dose_out
set_input_delay {*}$clk_edge -max 500 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]

# AHB-Lite and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_edge -max 900 $ahb_in
set_input_delay {*}$hclk_edge -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$hclk_edge -max 1000 $ahb_out
set_output_delay {*}$hclk_edge -min 0 $ahb_out

# hresetn may fall at any time, and its fall enters the fabric side only
# through a two-flop synchronizer, so it is an asynchronous input as rst_n is:
# an input delay of 0 and the crossing bound below in place of a budget. its
# rise, which the AHB system makes on an hclk edge and at the pin within 900 ps
# of it, also ends the fabric reset directly. within the bound it reaches
# every fabric register by 900 ps + one compute period (1900 ps, or 1809 ps in
# the 1.1 GHz grade) after the releasing edge, before the next edge at 2000 ps,
# so an access in the first cycle after the release is taken. the hold check
# stays, so that a rise at the releasing edge is not seen at that edge.
set_input_delay {*}$hclk_edge 0 [get_ports hresetn]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports hresetn]

# hreadyout, hresp and irq show reset through gates alone while the pin is
# low. the master is reset by the same pin and samples none of them before
# the release, and the release leaves them unchanged because their registers
# hold reset values, so these paths need no setup bound.
set_false_path -setup -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp irq}]

# rst_n is asynchronous and enters only a two-flop synchronizer. it gets an
# input delay so that the synchronizer is a timed endpoint, and the bound and
# hold exception below in place of a budget.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
# the scan ports are timed here at 200 ps on clk and 400 ps on hclk, so that
# placement and repair see the shift paths. the shift mode holds them to its
# own budgets.
set_input_delay {*}$clk_edge -max 200 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$hclk_edge -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_edge -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$hclk_edge -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[8]}]

# clk and hclk crossings
# the register handshake, the interrupt causes and each side's copy of the
# other's reset cross between clk and hclk through two-flop synchronizers,
# with the request data held until it is acknowledged. every such path is
# bounded to one compute period without clock latency, which the reset holds in the
# register block rely on, and its hold check is removed because the two
# clocks have no fixed phase.
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $::crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
