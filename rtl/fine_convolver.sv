module fine_convolver #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   scan_en,
  input  logic                   adv_fine,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][7:0]  lane_density,
  input  logic [LANES-1:0][9:0]  lane_column,
  input  logic [LANES-1:0][1:0]  lane_set,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0]       lane_closing,
  input  logic [29:0]            fine_taps_set0,
  input  logic [29:0]            fine_taps_set1,
  input  logic [29:0]            fine_taps_set2,
  output logic [LANES-1:0]       fine_valid,
  output logic [LANES-1:0][9:0]  fine_column,
  output logic [LANES-1:0][1:0]  fine_set,
  output logic [LANES-1:0]       fine_first,
  output logic [LANES-1:0]       fine_closing,
  output logic [LANES-1:0][21:0] fine_sum,
  output logic [LANES-1:0][7:0]  fine_density
);
  localparam int LAST = LANES - 1;

  logic unit_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (adv_fine),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // carried rows 8b-2 and 8b-1 from the line buffer
  logic        line_read;
  logic [7:0]  line_read_address;
  logic        line_write;
  logic [63:0] line_word;
  logic [15:0] line_last_q;
  logic [15:0] line_pair;
  logic        carried_keep;
  logic [7:0]  carried_upper;
  logic [7:0]  carried_lower;
  logic [1:0][7:0] carried_upper_q;
  logic [3:0][7:0] carried_lower_q;

  // Lane 0 reads word w at column 4w-2 and takes its entries at columns 4w
  // to 4w+3. The next read replaces the word before column 4w+3 if the
  // pipeline stalls, so entry 3 is copied every slot and used from the copy.
  assign line_read = adv_fine & lane_valid[0] & (lane_column[0][1:0] == 2'd2);
  assign line_read_address = lane_column[0][9:2] + 8'd1;

  always_comb begin
    case (lane_column[0][1:0])
      2'd0:    line_pair = line_word[15:0];
      2'd1:    line_pair = line_word[31:16];
      2'd2:    line_pair = line_word[47:32];
      default: line_pair = line_last_q;
    endcase
  end

  // the first band of a frame takes the carried rows as zero
  assign carried_keep = lane_valid[0] & ~lane_first[0];
  assign carried_upper = carried_keep ? line_pair[7:0] : 8'd0;
  assign carried_lower = carried_keep ? line_pair[15:8] : 8'd0;

  always_ff @(posedge unit_clk) begin
    line_last_q <= line_word[63:48];
    carried_upper_q <= {carried_upper_q[0], carried_upper};
    carried_lower_q <= {carried_lower_q[2:0], carried_lower};
  end

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    // own density is kept for the two lanes below
    localparam int DEPTH = (r == LAST) ? 3 : (r == LAST - 1) ? 5 : 6;

    logic                  lane_clk;
    logic [7:0]            density;
    logic [DEPTH-1:0][7:0] history_q;
    logic [2:0][7:0]       above;
    logic [2:0][7:0]       centre;
    logic [2:0][7:0]       below;
    logic [2:0][7:0]       window_above;
    logic [2:0][7:0]       window_below;
    logic                  valid_q;
    logic [9:0]            column_q;
    logic [1:0]            set_q;
    logic                  first_q;
    logic                  closing_q;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (adv_fine),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    assign density = lane_valid[r] ? lane_density[r] : 8'd0;

    always_ff @(posedge lane_clk)
      history_q <= {history_q[DEPTH-2:0], density};

    // window around column x while column x+1 enters, index 0 holding x+1
    assign below = {history_q[1], history_q[0], density};

    // In a seam band lane 0 ends the closing frame and lane 1 starts the new
    // one, so lane 0 takes the row below and lane 1 the carried row above as
    // zero. The tags of column x stand for the whole window, since bands are
    // separated by empty slots.
    assign window_above = (r == 1 && first_q) ? '0 : above;
    assign window_below = (r == 0 && closing_q) ? '0 : below;

    if (r == 0) begin : g_top
      assign centre = {carried_lower_q[1], carried_lower_q[0], carried_lower};
      assign above = {carried_upper_q[1], carried_upper_q[0], carried_upper};
    end else if (r == 1) begin : g_second
      assign centre = g_lane[r-1].history_q[3:1];
      assign above = carried_lower_q[3:1];
    end else begin : g_inner
      assign centre = g_lane[r-1].history_q[3:1];
      assign above = g_lane[r-2].history_q[5:3];
    end

    // tags of column x
    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_q <= 1'b0;
      else
        valid_q <= lane_valid[r];
    end

    always_ff @(posedge lane_clk) begin
      column_q <= lane_column[r];
      set_q <= lane_set[r];
      first_q <= lane_first[r];
      closing_q <= lane_closing[r];
    end

    // edge and corner sums
    logic       valid_1_q;
    logic [9:0] column_1_q;
    logic [1:0] set_1_q;
    logic       first_1_q;
    logic       closing_1_q;
    logic [7:0] density_1_q;
    logic [9:0] edge_sum_q;
    logic [9:0] corner_sum_q;

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_1_q <= 1'b0;
      else
        valid_1_q <= valid_q;
    end

    always_ff @(posedge lane_clk) begin
      column_1_q <= column_q;
      set_1_q <= set_q;
      first_1_q <= first_q;
      closing_1_q <= closing_q;
      density_1_q <= centre[1];
      edge_sum_q <= 10'(window_above[1]) + 10'(window_below[1]) + 10'(centre[0]) + 10'(centre[2]);
      corner_sum_q <= 10'(window_above[0]) + 10'(window_above[2]) + 10'(window_below[0]) + 10'(window_below[2]);
    end

    // tap products
    logic [29:0] taps;
    logic        valid_2_q;
    logic [9:0]  column_2_q;
    logic [1:0]  set_2_q;
    logic        first_2_q;
    logic        closing_2_q;
    logic [7:0]  density_2_q;
    logic [17:0] centre_product_q;
    logic [19:0] edge_product_q;
    logic [19:0] corner_product_q;

    // set index 3 never occurs
    assign taps = set_1_q[1] ? fine_taps_set2 : set_1_q[0] ? fine_taps_set1 : fine_taps_set0;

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
      density_2_q <= density_1_q;
      centre_product_q <= taps[9:0] * density_1_q;
      edge_product_q <= taps[19:10] * edge_sum_q;
      corner_product_q <= taps[29:20] * corner_sum_q;
    end

    // sum of products
    logic        valid_3_q;
    logic [9:0]  column_3_q;
    logic [1:0]  set_3_q;
    logic        first_3_q;
    logic        closing_3_q;
    logic [7:0]  density_3_q;
    logic [21:0] sum_3_q;

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_3_q <= 1'b0;
      else
        valid_3_q <= valid_2_q;
    end

    always_ff @(posedge lane_clk) begin
      column_3_q <= column_2_q;
      set_3_q <= set_2_q;
      first_3_q <= first_2_q;
      closing_3_q <= closing_2_q;
      density_3_q <= density_2_q;
      sum_3_q <= 22'(centre_product_q) + 22'(edge_product_q) + 22'(corner_product_q);
    end

    assign fine_valid[r] = valid_3_q;
    assign fine_column[r] = column_3_q;
    assign fine_set[r] = set_3_q;
    assign fine_first[r] = first_3_q;
    assign fine_closing[r] = closing_3_q;
    assign fine_density[r] = density_3_q;
    assign fine_sum[r] = sum_3_q;
  end

  // rows 8b+6 and 8b+7 of this band, written four columns a word as the
  // last lane passes column 4w+3
  logic        write_clk;
  logic        line_word_done;
  logic [63:0] write_word;
  logic [63:0] write_word_q;
  logic [7:0]  write_address_q;
  logic        write_pending_q;

  assign line_word_done = lane_valid[LAST] & (lane_column[LAST][1:0] == 2'd3);

  assign write_word = {g_lane[LAST].density,     g_lane[LAST-1].history_q[1],
                       g_lane[LAST].history_q[0], g_lane[LAST-1].history_q[2],
                       g_lane[LAST].history_q[1], g_lane[LAST-1].history_q[3],
                       g_lane[LAST].history_q[2], g_lane[LAST-1].history_q[4]};

  cg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (adv_fine & line_word_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= write_word;
    write_address_q <= lane_column[LAST][9:2];
  end

  // Near a band seam the write of the old band's last words can meet the
  // read of the new band's first words. The read goes first and the write
  // waits one slot in the buffer.
  assign line_write = adv_fine & write_pending_q & ~line_read & ~rst_sync;

  always_ff @(posedge unit_clk) begin
    if (rst_sync)
      write_pending_q <= 1'b0;
    else
      write_pending_q <= line_word_done | (write_pending_q & line_read);
  end

  sram_256x64 u_line_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (line_read | line_write),
    .we      (line_write),
    .addr    (line_write ? write_address_q : line_read_address),
    .wd      (write_word_q),
    .rd_q    (line_word)
  );
endmodule
