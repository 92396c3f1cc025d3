rtl/sync_2ff.sv
rtl/cg_clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/stream_in.sv
rtl/fine_convolver.sv
rtl/coarse_convolver.sv
rtl/dose_scaler.sv
rtl/requantizer.sv
rtl/stream_out.sv
rtl/regs.sv
rtl/bromo_pec.sv
