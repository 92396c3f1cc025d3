module requantizer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   scan_en,
  input  logic                   adv_requant,
  input  logic [LANES-1:0]       dose_valid,
  input  logic [LANES-1:0][11:0] dose,
  input  logic [LANES-1:0][9:0]  dose_column,
  input  logic [LANES-1:0]       dose_first,
  input  logic [LANES-1:0]       dose_closing,
  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][3:0]  out_level,
  output logic [LANES-1:0][9:0]  out_column,
  output logic [LANES-1:0]       out_closing
);
  localparam int LAST = LANES - 1;

  logic unit_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (adv_requant),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // edge errors of the band above, for lane 0
  logic              edge_read;
  logic [7:0]        edge_read_address;
  logic              edge_write;
  logic              edge_word_done;
  logic [31:0]       edge_word;
  logic [7:0]        edge_last_q;
  logic signed [7:0] edge_error_next;
  logic signed [7:0] edge_error_q;
  logic signed [7:0] edge_error_prev_q;

  // Lane 0 reads word w at column 4w-3 and takes its entries at columns 4w-1
  // to 4w+2. The next read replaces the word before column 4w+2 if the
  // pipeline stalls, so entry 3 is copied every slot and used from the copy.
  assign edge_read = adv_requant & dose_valid[0] & (dose_column[0][1:0] == 2'd1);
  assign edge_read_address = dose_column[0][9:2] + 8'd1;

  always_comb begin
    if (!dose_valid[0])
      edge_error_next = edge_word[7:0];
    else if (dose_column[0] == 10'd1023)
      edge_error_next = '0;
    else begin
      case (dose_column[0][1:0])
        2'd0:    edge_error_next = edge_word[15:8];
        2'd1:    edge_error_next = edge_word[23:16];
        2'd2:    edge_error_next = edge_last_q;
        default: edge_error_next = edge_word[7:0];
      endcase
    end
  end

  // Between bands the registers are preset to column 0 of the next band,
  // because the first pixel needs the error above it one slot early.
  always_ff @(posedge unit_clk) begin
    edge_last_q <= edge_word[31:24];
    edge_error_q <= edge_error_next;
    edge_error_prev_q <= dose_valid[0] ? edge_error_q : 8'sd0;
  end

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic               lane_clk;
    logic signed [7:0]  above_error;
    logic signed [7:0]  above_left_error;
    logic [16:0]        loop_sum;
    logic [12:0]        loop_value;
    logic               valid_q;
    logic               outside;
    logic [9:0]         column_q;
    logic               first_q;
    logic               closing_q;
    logic [16:0]        base_q;
    logic signed [7:0]  carry_error_q;
    logic signed [7:0]  carry_prev_q;
    logic signed [7:0]  prev_source;
    logic [3:0]         level_q;
    logic               out_valid_q;
    logic [9:0]         out_column_q;
    logic               out_closing_q;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (adv_requant),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // lane r-1 holds e(y-1, x) one slot before lane r loops on pixel x,
    // and e(y-1, x+1) while it does
    if (r == 0) begin : g_edge
      assign above_error = edge_error_q;
      assign above_left_error = edge_error_prev_q;
    end else if (r == 1) begin : g_second
      assign above_error = g_lane[0].g_down.error_down_q;
      assign above_left_error = g_lane[0].carry_prev_q;
    end else begin : g_inner
      assign above_error = g_lane[r-1].carry_error_q;
      assign above_left_error = g_lane[r-1].carry_prev_q;
    end

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_q <= 1'b0;
      else
        valid_q <= dose_valid[r];
    end

    // dose offset and the 5/16 and 1/16 terms
    always_ff @(posedge lane_clk) begin
      column_q <= dose_column[r];
      first_q <= dose_first[r];
      closing_q <= dose_closing[r];
      base_q <= 17'($signed({2'b00, dose[r], 4'b0000}) + 18'sd2048
                    + above_error * 18'sd5 + 18'(above_left_error));
    end

    // rows outside the frame give level 0 and error 0
    assign outside = (r == 0) ? first_q : closing_q;

    // Diffusion loop. loop_sum is 16 (v + 128) plus the fraction of s and is
    // never negative, so loop_value is v + 128 and its bit 12 marks a level
    // above 15.
    assign loop_sum = 17'($signed({1'b0, base_q}) + carry_error_q * 18'sd7 + above_error * 18'sd3);
    assign loop_value = 13'(loop_sum >> 4);

    always_ff @(posedge lane_clk) begin
      if (valid_q && !outside) begin
        carry_error_q <= loop_value[12] ? 8'sd127 : {~loop_value[7], loop_value[6:0]};
        level_q <= loop_value[12] ? 4'd15 : loop_value[11:8];
      end else begin
        carry_error_q <= 8'sd0;
        level_q <= 4'd0;
      end
      carry_prev_q <= prev_source;
    end

    // Lane 1 takes lane 0's errors from a copy that is zero while lane 0
    // closes a frame, because in a seam band lane 1 starts the next frame.
    // The copy keeps the select off lane 1's loop, and lane 0's carry_prev_q
    // follows the copy.
    if (r == 0) begin : g_down
      logic signed [7:0] error_down_q;

      always_ff @(posedge lane_clk) begin
        if (valid_q && !outside && !closing_q)
          error_down_q <= loop_value[12] ? 8'sd127 : {~loop_value[7], loop_value[6:0]};
        else
          error_down_q <= 8'sd0;
      end

      assign prev_source = error_down_q;
    end else begin : g_up
      assign prev_source = carry_error_q;
    end

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        out_valid_q <= 1'b0;
      else
        out_valid_q <= valid_q;
    end

    always_ff @(posedge lane_clk) begin
      out_column_q <= column_q;
      out_closing_q <= closing_q;
    end

    assign out_valid[r] = out_valid_q;
    assign out_level[r] = level_q;
    assign out_column[r] = out_column_q;
    assign out_closing[r] = out_closing_q;
  end

  // last lane's errors, written four columns a word
  logic              write_clk;
  logic signed [7:0] last_error_2_q;
  logic signed [7:0] last_error_3_q;
  logic [31:0]       write_word_q;
  logic [7:0]        write_address_q;
  logic              write_pending_q;

  always_ff @(posedge unit_clk) begin
    last_error_2_q <= g_lane[LAST].carry_prev_q;
    last_error_3_q <= last_error_2_q;
  end

  assign edge_word_done = out_valid[LAST] & (out_column[LAST][1:0] == 2'd3);

  cg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (adv_requant & edge_word_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= {g_lane[LAST].carry_error_q, g_lane[LAST].carry_prev_q,
                     last_error_2_q, last_error_3_q};
    write_address_q <= out_column[LAST][9:2];
  end

  // Near a band seam the write of the old band's last words can meet the
  // read of the new band's first words. The read goes first and the write
  // waits one slot in the buffer.
  assign edge_write = adv_requant & write_pending_q & ~edge_read & ~rst_sync;

  always_ff @(posedge unit_clk) begin
    if (rst_sync)
      write_pending_q <= 1'b0;
    else
      write_pending_q <= edge_word_done | (write_pending_q & edge_read);
  end

  sram_256x32 u_edge_errors (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (edge_read | edge_write),
    .we      (edge_write),
    .addr    (edge_write ? write_address_q : edge_read_address),
    .wd      (write_word_q),
    .rd_q    (edge_word)
  );
endmodule
