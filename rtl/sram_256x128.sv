module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic         capture,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd_data,
  output logic [127:0] rd_q
);
  logic read_q;
  logic capture_clk;

  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

  // rd_data is valid only in the cycle after a read. Reads with capture set are
  // taken into rd_q then and held, so that other reads leave rd_q alone.
  always_ff @(posedge clk)
    read_q <= ce & ~we & capture;

  cg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    rd_q <= rd_data;
endmodule
