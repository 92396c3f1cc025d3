module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd_q
);
  logic [63:0] rd_data;
  logic        read_q;
  logic        capture_clk;

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

  // read data is valid only in the cycle after the read, so it is taken then and held
  always_ff @(posedge clk)
    read_q <= ce & ~we;

  cg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    rd_q <= rd_data;
endmodule
