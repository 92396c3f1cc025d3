module stream_out #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_sync,
  input  logic                  scan_en,

  input  logic                  seq_ready,
  output logic                  out_ready,
  output logic                  adv_in,
  output logic                  adv_fine,
  output logic                  adv_coarse,
  output logic                  adv_scale,
  output logic                  adv_requant,

  // the last lane's tags mark the beat, and lane 0's closing tag the band
  // that carries a frame's last row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]      out_valid,
  input  logic [4*LANES-1:0]    out_level,
  input  logic [10*LANES-1:0]   out_column,
  input  logic [LANES-1:0]      out_closing,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4*LANES-1:0]    m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  input  logic                  band_start,
  output logic                  band_done,
  output logic                  frame_done,
  output logic                  pipeline_busy
);

  localparam int DEPTH = 8;

  // global advance and its copies

  // the copies are equal by design and each feeds the clock gates of one
  // unit, so synthesis must keep them as separate registers

  logic advance_q;
  logic adv_out_q;
  logic out_ready_q;
  logic [3:0] buffer_count;

  always_ff @(posedge clk) begin
    advance_q <= rst_sync | (seq_ready & out_ready_q);
    adv_in <= rst_sync | advance_q;
    adv_fine <= rst_sync | advance_q;
    adv_coarse <= rst_sync | advance_q;
    adv_scale <= rst_sync | advance_q;
    adv_requant <= rst_sync | advance_q;
    adv_out_q <= rst_sync | advance_q;
  end

  // a decision writes its beat three cycles after out_ready is formed, so
  // room is kept for every advance that may still land
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      out_ready_q <= 1'b0;
    end else begin
      out_ready_q <= 5'(buffer_count) + 5'(adv_out_q) + 5'(advance_q) + 5'(out_ready_q)
                     < 5'(DEPTH);
    end
  end

  assign out_ready = out_ready_q;

  // lane deskew

  logic       deskew_clk;
  logic [4*LANES-1:0] beat_data;
  logic       beat_valid;
  logic       beat_last;
  logic       beat_closing;

  cg_clock_gate u_deskew_gate (
    .clk         (clk),
    .enable      (adv_out_q),
    .test_enable (scan_en),
    .gated_clk   (deskew_clk)
  );

  for (genvar r = 0; r < LANES - 1; r++) begin : g_deskew
    localparam int STAGES = 2 * (LANES - 1 - r);
    logic [3:0] delay_q [STAGES];

    always_ff @(posedge deskew_clk) begin
      delay_q[0] <= out_level[4*r +: 4];
      for (int k = 1; k < STAGES; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end

    assign beat_data[4*r +: 4] = delay_q[STAGES-1];
  end

  assign beat_data[4*LANES-1 -: 4] = out_level[4*LANES-1 -: 4];
  assign beat_valid = out_valid[LANES-1];
  assign beat_last = &out_column[10*LANES-1 -: 10];
  // lane 0's closing tag, deskewed like its level
  logic [2*(LANES-1)-1:0] closing_delay_q;

  always_ff @(posedge deskew_clk) begin
    closing_delay_q <= {closing_delay_q[2*(LANES-1)-2:0], out_closing[0]};
  end

  assign beat_closing = closing_delay_q[2*(LANES-1)-1];

  // output buffer

  typedef struct packed {
    logic               closing;
    logic               last;
    logic [4*LANES-1:0] data;
  } out_beat_t;

  out_beat_t  buffer_q [DEPTH];
  out_beat_t  beat_in;
  logic [3:0] write_ptr_q;
  logic [3:0] read_ptr_q;
  logic       write_beat;
  logic       read_beat;
  logic       out_closing_q;
  logic       fire;

  assign beat_in.closing = beat_closing;
  assign beat_in.last = beat_last;
  assign beat_in.data = beat_data;
  assign write_beat = adv_out_q & beat_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic      entry_clk;
    out_beat_t entry_q;

    cg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_beat & (write_ptr_q[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_in;
    end

    assign buffer_q[i] = entry_q;
  end

  // m_axis_tready arrives late, so it only moves the read pointer and the
  // output register
  logic       tdata_clk;
  out_beat_t  buffer_head;

  assign buffer_count = write_ptr_q - read_ptr_q;
  assign buffer_head = buffer_q[read_ptr_q[2:0]];
  assign read_beat = (write_ptr_q != read_ptr_q) & (~m_axis_tvalid | m_axis_tready);
  assign fire = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      out_closing_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 4'(write_beat);
      read_ptr_q <= read_beat ? read_ptr_q + 4'd1 : read_ptr_q;
      if (read_beat) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= buffer_head.last;
        out_closing_q <= buffer_head.closing;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  cg_clock_gate u_tdata_gate (
    .clk         (clk),
    .enable      (read_beat),
    .test_enable (scan_en),
    .gated_clk   (tdata_clk)
  );

  always_ff @(posedge tdata_clk) begin
    m_axis_tdata <= buffer_head.data;
  end

  // band completion and status

  logic [1:0] bands_live_q;
  logic       band_leaves;

  assign band_leaves = fire & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      bands_live_q <= '0;
      band_done <= 1'b0;
      frame_done <= 1'b0;
      pipeline_busy <= 1'b0;
    end else begin
      bands_live_q <= bands_live_q + 2'(band_start) - 2'(band_leaves);
      band_done <= band_leaves;
      frame_done <= band_leaves & out_closing_q;
      pipeline_busy <= (bands_live_q + 2'(band_start) - 2'(band_leaves)) != 2'd0;
    end
  end

endmodule
