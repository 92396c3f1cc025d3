# settings that every configuration of the block shares. each configuration
# names its own design file and modes, since they follow its clock.
patience = 3

# ports that the locked entries leave out
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"

# bus fields that the slave does not decode
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bursts are taken beat by beat, protection is not decoded, NONSEQ and SEQ are alike, and no writable register is wider than 12 bits"

# asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the compute reset is asynchronous at the pin and enters only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.u_hresetn_sync.stage_q[0]"]
reason = "the fabric reset may fall at any time, and its fall acts only through this two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the fabric reset's rise, made on an hclk edge and bounded like a crossing, ends the fabric reset at once through fabric_in_reset_h. Its fall reaches these registers only from the edge after the synchronized copy has put the fabric side into reset until that copy shows the release, so a fall between edges changes none of them. The request registers take the synchronized copy alone; request_h_q also reads the pin, at the edge after the access is raised, so that no access is passed on with what the bus carried after the fall, and is read only by the request synchronizer in clk and, a whole hclk period later, by the fabric state. The crossing stress test drops the pin between edges with its arrival at each group of registers modelled apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_h_q", "u_regs.ack_c_q", "u_regs.event_toggle_q", "u_regs.compute_hold_q", "u_regs.fabric_hold_q[2]"]
gated_by = ["u_regs.compute_hold_q"]
reason = "request and acknowledge of the register handshake, the interrupt event toggles, and each side's stretched reset passed to the other side, each into a two-flop synchronizer. The request synchronizer is also cleared during the compute reset's hold"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address_q", "u_regs.request_write_q", "u_regs.request_wdata_q"]
reason = "the request registers are copied as the request rises and held until the acknowledge returns, and the compute side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_c_q", "u_regs.err_c_q"]
reason = "the response is held from the rising acknowledge until the next request, and the fabric side reads it only after the synchronized acknowledge"
