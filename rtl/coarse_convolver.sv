module coarse_convolver #(
  // only 8 is supported: the coarse unit takes one coarse row and forms
  // one result a band, and lane r blends with weight r/8, which holds only
  // while a band spans exactly one coarse row of eight
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   scan_en,
  input  logic                   adv_coarse,
  input  logic                   hdr_valid,
  input  logic [63:0]            hdr_data,
  input  logic [3:0]             hdr_beat,
  input  logic                   hdr_row_last,
  input  logic                   hdr_hold,
  input  logic                   hdr_load,
  input  logic                   hdr_dual,
  input  logic                   hdr_last,
  input  logic [1:0]             hdr_set,
  output logic                   hdr_ready,
  output logic [7:0]             coarse_produced,
  input  logic [59:0]            coarse_taps_set0,
  input  logic [59:0]            coarse_taps_set1,
  input  logic [59:0]            coarse_taps_set2,
  input  logic [LANES-1:0]       fine_valid,
  input  logic [LANES-1:0][9:0]  fine_column,
  input  logic [LANES-1:0][1:0]  fine_set,
  input  logic [LANES-1:0]       fine_first,
  input  logic [LANES-1:0]       fine_closing,
  input  logic [LANES-1:0][21:0] fine_sum,
  input  logic [LANES-1:0][7:0]  fine_density,
  output logic [LANES-1:0]       interp_valid,
  output logic [LANES-1:0][9:0]  interp_column,
  output logic [LANES-1:0][1:0]  interp_set,
  output logic [LANES-1:0]       interp_first,
  output logic [LANES-1:0]       interp_closing,
  output logic [LANES-1:0][21:0] interp_fine_sum,
  output logic [LANES-1:0][7:0]  interp_density,
  output logic [LANES-1:0][22:0] interp_coarse_sum
);
  localparam int PAIR_DEPTH = 4;

  // Header rows, one register per beat. A pass takes its own row from slot
  // 0, and a dual pass the row before it from slot 1.
  logic                   header_accept;
  logic [1:0][15:0][63:0] header;

  assign header_accept = hdr_valid & hdr_ready;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar b = 0; b < 16; b++) begin : g_header
      logic        beat_clk;
      logic [63:0] beat_q;

      cg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (header_accept & (hdr_hold == 1'(s)) & (hdr_beat == 4'(b))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk)
        beat_q <= hdr_data;

      assign header[s][b] = beat_q;
    end
  end

  // Pass sequence, two cycles per coarse column because the row store is
  // single-port. The pass starts with the first beat of its header row and
  // waits for a beat that has not arrived. Cycle n of the pass:
  //   even n = 2j        read store word j (j = 0 to 127)
  //   even n = 2j+2      column j enters the window (zeros after 127)
  //   n = 2k+7 and 2k+8  group sums, of S(c-1, k) and then S(c, k)
  //   n = 2k+8 and 2k+9  tap products
  //   n = 2k+9 and 2k+10 sums
  //   odd  n = 2k+11     entry k pushed and store word k written
  // A single pass forms S(c, k) in both cycles. The dual pass of a first
  // band forms S(-1, k) in the first and S(0, k) in the second.
  localparam int PASS_END = 265;

  logic       pass_start;
  logic       pass_active_q;
  logic [8:0] pass_cycle_q;
  logic [4:0] row_beats_q;
  logic       row_complete_q;
  logic       row_load_q;
  logic       row_dual_q;
  logic       row_last_q;
  logic [1:0] row_set_q;
  logic [7:0] produced_q;
  logic       run;
  logic       phase_odd;
  logic       read_due;
  logic       write_due;
  logic       push_due;
  logic       beat_wait;
  logic       pair_full;
  logic       store_write;
  logic       column_keep;
  logic [6:0] entering_column;
  logic [6:0] write_column;

  assign pass_start = header_accept & ~hdr_hold & ~pass_active_q;
  assign phase_odd = pass_cycle_q[0];
  assign read_due = pass_active_q & ~phase_odd & (pass_cycle_q <= 9'd254);
  assign write_due = pass_active_q & phase_odd & (pass_cycle_q >= 9'd11);
  assign push_due = write_due & ~row_load_q;

  assign column_keep = ~phase_odd & (pass_cycle_q >= 9'd2) & (pass_cycle_q <= 9'd256);
  assign entering_column = 7'(pass_cycle_q[8:1] - 8'd1);
  assign write_column = 7'(pass_cycle_q[8:1] - 8'd5);

  // the pass waits for a missing header beat and while the pair FIFO is full
  assign beat_wait = column_keep & ({1'b0, entering_column[6:3]} >= row_beats_q);
  assign run = pass_active_q & ~beat_wait & ~(push_due & pair_full);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      pass_active_q <= 1'b0;
      pass_cycle_q <= '0;
      row_beats_q <= '0;
      row_complete_q <= 1'b0;
      produced_q <= '0;
      row_load_q <= 1'b0;
      row_dual_q <= 1'b0;
      row_last_q <= 1'b0;
      row_set_q <= 2'd0;
    end else if (pass_start) begin
      pass_active_q <= 1'b1;
      pass_cycle_q <= '0;
      row_beats_q <= 5'd1;
      row_complete_q <= hdr_row_last;
      produced_q <= '0;
      row_load_q <= hdr_load;
      row_dual_q <= hdr_dual;
      row_last_q <= hdr_last;
      row_set_q <= hdr_set;
    end else begin
      if (header_accept & ~hdr_hold) begin
        row_beats_q <= row_beats_q + 5'd1;
        row_complete_q <= hdr_row_last;
      end
      if (run) begin
        if (pass_cycle_q == 9'(PASS_END))
          pass_active_q <= 1'b0;
        pass_cycle_q <= pass_cycle_q + 9'd1;
        if (push_due)
          produced_q <= produced_q + 8'd1;
      end
    end
  end

  assign hdr_ready = ~(pass_active_q & row_complete_q);
  assign coarse_produced = produced_q;

  // column entering the window
  logic [54:0]      store_word;
  logic [8:0]       store_unused;
  logic             stored_keep;
  logic [31:0]      stored_rows;
  logic [7:0]       header_byte;
  logic [7:0]       held_byte;
  logic [4:0][7:0]  entering_rows;
  logic [22:0]      entering_prev;

  assign header_byte = header[0][entering_column[6:3]][8*entering_column[2:0] +: 8];
  assign held_byte = header[1][entering_column[6:3]][8*entering_column[2:0] +: 8];

  // A load pass takes the stored rows and the previous result as zero. A
  // dual pass drops the oldest stored row, which is zero in a first band,
  // and takes the held header row in its place.
  assign stored_keep = column_keep & ~row_load_q;
  assign stored_rows = stored_keep ? store_word[31:0] : 32'd0;
  assign entering_rows[3:0] = row_dual_q ? {column_keep ? held_byte : 8'd0, stored_rows[31:8]} : stored_rows;
  assign entering_rows[4] = column_keep ? header_byte : 8'd0;
  assign entering_prev = stored_keep ? store_word[54:32] : 23'd0;

  // the window loads on even cycles, the sum stages on every cycle
  logic pass_clk;
  logic even_clk;

  cg_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  cg_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (run & ~phase_odd),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  // window of five columns, position 0 is k+2 and row 0 is c-2
  logic [4:0][4:0][7:0] window_q;
  logic [4:0][22:0]     window_prev_q;

  always_ff @(posedge even_clk) begin
    window_q <= {window_q[3:0], entering_rows};
    window_prev_q <= {window_prev_q[3:0], entering_prev};
  end

  // group sums by tap
  logic [7:0]  group_0_q;
  logic [9:0]  group_1_q;
  logic [9:0]  group_2_q;
  logic [9:0]  group_3_q;
  logic [10:0] group_4_q;
  logic [9:0]  group_5_q;

  // S(c-1) of a dual pass is summed over the window moved down one row. The
  // newest row of a last band is the next frame's row 0 and counts as zero.
  // Columns -2 and -1 of S(0) and S(1) are zero.
  logic                 sum_upper_q;
  logic [4:0][4:0][7:0] window;

  // the select is registered ahead of the odd cycle, so that the group sums
  // see no decode before their adders
  always_ff @(posedge pass_clk)
    sum_upper_q <= row_dual_q & ~phase_odd;

  always_comb begin
    for (int col = 0; col < 5; col++) begin
      window[col] = window_q[col];
      if (row_last_q)
        window[col][4] = 8'd0;
      if (sum_upper_q)
        window[col] = {window_q[col][3:0], 8'd0};
    end
    if (pass_cycle_q <= 9'd8)
      window[3] = '0;
    if (pass_cycle_q <= 9'd10)
      window[4] = '0;
  end

  always_ff @(posedge pass_clk) begin
    group_0_q <= window[2][2];
    group_1_q <= 10'(window[1][2]) + 10'(window[3][2]) + 10'(window[2][1]) + 10'(window[2][3]);
    group_2_q <= 10'(window[1][1]) + 10'(window[1][3]) + 10'(window[3][1]) + 10'(window[3][3]);
    group_3_q <= 10'(window[0][2]) + 10'(window[4][2]) + 10'(window[2][0]) + 10'(window[2][4]);
    group_4_q <= 11'(window[0][1]) + 11'(window[0][3]) + 11'(window[4][1]) + 11'(window[4][3])
                 + 11'(window[1][0]) + 11'(window[3][0]) + 11'(window[1][4]) + 11'(window[3][4]);
    group_5_q <= 10'(window[0][0]) + 10'(window[0][4]) + 10'(window[4][0]) + 10'(window[4][4]);
  end

  // tap products
  logic [59:0] taps;
  logic [17:0] product_0_q;
  logic [19:0] product_1_q;
  logic [19:0] product_2_q;
  logic [19:0] product_3_q;
  logic [20:0] product_4_q;
  logic [19:0] product_5_q;

  assign taps = row_set_q[1] ? coarse_taps_set2 : row_set_q[0] ? coarse_taps_set1 : coarse_taps_set0;

  always_ff @(posedge pass_clk) begin
    product_0_q <= taps[9:0] * group_0_q;
    product_1_q <= taps[19:10] * group_1_q;
    product_2_q <= taps[29:20] * group_2_q;
    product_3_q <= taps[39:30] * group_3_q;
    product_4_q <= taps[49:40] * group_4_q;
    product_5_q <= taps[59:50] * group_5_q;
  end

  logic [22:0] sum_q;
  logic [22:0] upper_sum_q;

  always_ff @(posedge pass_clk)
    sum_q <= 23'(product_0_q) + 23'(product_1_q) + 23'(product_2_q)
             + 23'(product_3_q) + 23'(product_4_q) + 23'(product_5_q);

  always_ff @(posedge even_clk)
    upper_sum_q <= sum_q;

  // Row store, four coarse rows and the previous result per coarse column.
  // A last band stores the next frame's row 0 below three zero rows, which
  // is the state that a seam band's dual pass starts from.
  logic [31:0] write_rows;

  assign store_write = run & write_due & ~rst_sync;
  assign write_rows = row_last_q ? {window_q[4][4], 24'd0} : window_q[4][4:1];

  sram_128x64 u_coarse_rows (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      ((run & read_due) | store_write),
    .we      (store_write),
    .addr    (write_due ? write_column : pass_cycle_q[7:1]),
    .wd      ({9'd0, sum_q, write_rows}),
    .rd_q    ({store_unused, store_word})
  );

  // Entry FIFO, results (A, B, C) of one coarse column. Lane 0 takes A and
  // the other lanes B = S(b-1, k) and C = S(b, k). A is the previous result
  // from the store, which is B except in a seam band, where it is S(N-1, k)
  // of the closing frame.
  logic                        pair_push;
  logic                        pair_pop;
  logic                        pair_pop_two;
  logic [1:0]                  pair_write_q;
  logic [1:0]                  pair_read_q;
  logic [2:0]                  pair_count_q;
  logic [68:0]                 pair_in;
  logic [PAIR_DEPTH-1:0][68:0] pair_entry;
  logic [68:0]                 pair_head;
  logic [68:0]                 pair_second;

  assign pair_push = run & push_due;
  assign pair_full = pair_count_q == 3'(PAIR_DEPTH);
  assign pair_in = {window_prev_q[4], row_dual_q ? upper_sum_q : window_prev_q[4], sum_q};

  for (genvar e = 0; e < PAIR_DEPTH; e++) begin : g_pair
    logic        entry_clk;
    logic [68:0] entry_q;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pair_push & (pair_write_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= pair_in;

    assign pair_entry[e] = entry_q;
  end

  assign pair_head = pair_entry[pair_read_q];
  assign pair_second = pair_entry[pair_read_q + 2'd1];

  // Lane 0 takes entries 0 and 1 at column 0 and entry k+1 at column 8k. At
  // column 1016 it takes none, because coarse column 128 equals 127.
  assign pair_pop = adv_coarse & fine_valid[0] & (fine_column[0][2:0] == 3'd0)
                    & (fine_column[0] <= 10'd1008);
  assign pair_pop_two = fine_column[0] == 10'd0;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      pair_write_q <= '0;
      pair_read_q <= '0;
      pair_count_q <= '0;
    end else begin
      if (pair_push)
        pair_write_q <= pair_write_q + 2'd1;
      if (pair_pop)
        pair_read_q <= pair_read_q + (pair_pop_two ? 2'd2 : 2'd1);
      pair_count_q <= pair_count_q + 3'(pair_push) - (pair_pop ? (pair_pop_two ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  // interpolation per lane
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic        lane_clk;
    logic        window_load;
    logic        pair_clk;
    logic [45:0] low_next;
    logic [45:0] high_next;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (adv_coarse),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // pair window (ch, ch+1), copied from the lane above two slots after it
    assign window_load = fine_valid[r] & (fine_column[r][2:0] == 3'd0);

    cg_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (adv_coarse & window_load),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    // The vertical blends V(ch) and V(ch+1) are formed as the window loads,
    // from the registers of the lane above, so no select sits before the
    // adders. Lane 0 has weight 0 and takes A alone.
    logic [25:0] blend_low_q;
    logic [25:0] blend_high_q;

    if (r == 0) begin : g_top
      logic [68:0] entry_low;
      logic [68:0] entry_high;
      logic [22:0] top_high_q;

      always_comb begin
        if (fine_column[r] == 10'd0) begin
          entry_low = pair_head;
          entry_high = pair_second;
        end else if (fine_column[r] == 10'd1016) begin
          entry_low = {top_high_q, g_pass.pair_high_q};
          entry_high = {top_high_q, g_pass.pair_high_q};
        end else begin
          entry_low = {top_high_q, g_pass.pair_high_q};
          entry_high = pair_head;
        end
      end

      assign low_next = entry_low[45:0];
      assign high_next = entry_high[45:0];

      always_ff @(posedge pair_clk) begin
        top_high_q <= entry_high[68:46];
        blend_low_q <= {entry_low[68:46], 3'd0};
        blend_high_q <= {entry_high[68:46], 3'd0};
      end
    end else begin : g_inner
      assign low_next = g_lane[r-1].g_pass.pair_low_q;
      assign high_next = g_lane[r-1].g_pass.pair_high_q;

      always_ff @(posedge pair_clk) begin
        blend_low_q <= 26'(8 - r) * low_next[45:23] + 26'(r) * low_next[22:0];
        blend_high_q <= 26'(8 - r) * high_next[45:23] + 26'(r) * high_next[22:0];
      end
    end

    // the last lane passes no window on
    if (r < LANES - 1) begin : g_pass
      logic [45:0] pair_low_q;
      logic [45:0] pair_high_q;

      always_ff @(posedge pair_clk) begin
        pair_low_q <= low_next;
        pair_high_q <= high_next;
      end
    end

    // pixel tags beside the window
    logic        valid_1_q;
    logic [9:0]  column_1_q;
    logic [1:0]  set_1_q;
    logic        first_1_q;
    logic        closing_1_q;
    logic [21:0] fine_sum_1_q;
    logic [7:0]  density_1_q;

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_1_q <= 1'b0;
      else
        valid_1_q <= fine_valid[r];
    end

    always_ff @(posedge lane_clk) begin
      column_1_q <= fine_column[r];
      set_1_q <= fine_set[r];
      first_1_q <= fine_first[r];
      closing_1_q <= fine_closing[r];
      fine_sum_1_q <= fine_sum[r];
      density_1_q <= fine_density[r];
    end

    // horizontal blend, weight (x mod 8)/8 on column ch+1
    logic [2:0]  weight;
    logic [3:0]  low_weight;
    logic [28:0] blend;
    logic        valid_2_q;
    logic [9:0]  column_2_q;
    logic [1:0]  set_2_q;
    logic        first_2_q;
    logic        closing_2_q;
    logic [21:0] fine_sum_2_q;
    logic [7:0]  density_2_q;
    logic [22:0] coarse_sum_2_q;

    assign weight = column_1_q[2:0];
    assign low_weight = 4'd8 - 4'(weight);
    assign blend = 29'(low_weight) * 29'(blend_low_q) + 29'(weight) * 29'(blend_high_q);

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_2_q <= 1'b0;
      else
        valid_2_q <= valid_1_q;
    end

    always_ff @(posedge lane_clk) begin
      column_2_q <= column_1_q;
      set_2_q <= set_1_q;
      first_2_q <= first_1_q;
      closing_2_q <= closing_1_q;
      fine_sum_2_q <= fine_sum_1_q;
      density_2_q <= density_1_q;
      coarse_sum_2_q <= 23'(blend >> 6);
    end

    assign interp_valid[r] = valid_2_q;
    assign interp_column[r] = column_2_q;
    assign interp_set[r] = set_2_q;
    assign interp_first[r] = first_2_q;
    assign interp_closing[r] = closing_2_q;
    assign interp_fine_sum[r] = fine_sum_2_q;
    assign interp_density[r] = density_2_q;
    assign interp_coarse_sum[r] = coarse_sum_2_q;
  end
endmodule
