module dose_scaler #(
  parameter int LANES = 8,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   scan_en,
  input  logic                   adv_scale,
  input  logic [LANES-1:0]       interp_valid,
  input  logic [LANES-1:0][9:0]  interp_column,
  input  logic [LANES-1:0][1:0]  interp_set,
  input  logic [LANES-1:0]       interp_first,
  input  logic [LANES-1:0]       interp_closing,
  input  logic [LANES-1:0][21:0] interp_fine_sum,
  input  logic [LANES-1:0][7:0]  interp_density,
  input  logic [LANES-1:0][22:0] interp_coarse_sum,
  input  logic [35:0]            mod_set0,
  input  logic [35:0]            mod_set1,
  input  logic [35:0]            mod_set2,
  input  logic                   gain_req,
  input  logic                   gain_write,
  input  logic [9:0]             gain_column,
  input  logic [LANE_BITS-1:0]  gain_lane,
  input  logic [11:0]            gain_wdata,
  output logic                   gain_ack,
  output logic [11:0]            gain_rdata,
  output logic [LANES-1:0]       dose_valid,
  output logic [LANES-1:0][9:0]  dose_column,
  output logic [LANES-1:0]       dose_first,
  output logic [LANES-1:0]       dose_closing,
  output logic [LANES-1:0][11:0] dose
);
  localparam int LAST = LANES - 1;
  localparam int WORD = 12 * LANES;

  logic unit_clk;

  cg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (adv_scale),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // gain banks, 256 columns each
  logic                    pipe_read;
  logic [1:0]              pipe_bank;
  logic [3:0]              pipe_access;
  logic [3:0]              bank_ce;
  logic [3:0]              bank_we;
  logic [3:0][7:0]         bank_address;
  logic [3:0][WORD-1:0]    bank_data;
  logic [3:0][WORD-1:0]    bank_word;
  logic [3:0][127-WORD:0]  bank_data_unused;
  logic [3:0][127-WORD:0]  bank_word_unused;
  logic [127:0]            write_word;
  logic [1:0]              access_bank;
  logic                    access_read;
  logic                    access_write;

  // the pipeline reads column x for every lane when lane 0 reaches it
  assign pipe_read = adv_scale & interp_valid[0];
  assign pipe_bank = interp_column[0][9:8];
  assign access_bank = gain_column[9:8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pipe_access[j] = pipe_read & (pipe_bank == 2'(j));
      bank_we[j] = access_write & (access_bank == 2'(j));
      bank_ce[j] = pipe_access[j] | ((access_read | access_write) & (access_bank == 2'(j)));
      bank_address[j] = pipe_access[j] ? interp_column[0][7:0] : gain_column[7:0];
    end
  end

  sram_256x128 u_gain_map_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .capture (pipe_access[0]),
    .addr    (bank_address[0]),
    .wd      (write_word),
    .rd_data ({bank_data_unused[0], bank_data[0]}),
    .rd_q    ({bank_word_unused[0], bank_word[0]})
  );

  sram_256x128 u_gain_map_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .capture (pipe_access[1]),
    .addr    (bank_address[1]),
    .wd      (write_word),
    .rd_data ({bank_data_unused[1], bank_data[1]}),
    .rd_q    ({bank_word_unused[1], bank_word[1]})
  );

  sram_256x128 u_gain_map_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .capture (pipe_access[2]),
    .addr    (bank_address[2]),
    .wd      (write_word),
    .rd_data ({bank_data_unused[2], bank_data[2]}),
    .rd_q    ({bank_word_unused[2], bank_word[2]})
  );

  sram_256x128 u_gain_map_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .capture (pipe_access[3]),
    .addr    (bank_address[3]),
    .wd      (write_word),
    .rd_data ({bank_data_unused[3], bank_data[3]}),
    .rd_q    ({bank_word_unused[3], bank_word[3]})
  );

  // Gain word of lane 0's pixel two stages in. A read is captured in the
  // cycle after it, so a stall after two back-to-back reads would let the
  // second replace the first before the pixel takes it. The word captured before the
  // newest is therefore held, and used when the read one slot behind has
  // already been captured.
  logic                        held_clk;
  logic                        pipe_read_q;
  logic [1:0]                  pipe_bank_q;
  logic [1:0]                  newest_bank_q;
  logic [WORD-1:0]             held_word_q;
  logic [WORD-1:0]             newest_word;
  logic                        use_held;
  logic [LANES-1:0][11:0]      gain_word;

  always_ff @(posedge clk) begin
    if (rst_sync)
      pipe_read_q <= 1'b0;
    else
      pipe_read_q <= pipe_read;
  end

  always_ff @(posedge clk)
    pipe_bank_q <= pipe_bank;

  assign newest_word = bank_word[newest_bank_q];

  cg_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (pipe_read_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word_q <= newest_word;
    newest_bank_q <= pipe_bank_q;
  end

  assign use_held = g_lane[0].valid_1_q & ~pipe_read_q;
  assign gain_word = use_held ? held_word_q : newest_word;

  // lane r takes its gain 2r slots after lane 0
  for (genvar s = 1; s <= 2 * LAST; s++) begin : g_chain
    localparam int FIRST = (s + 1) / 2;

    logic [LANES-1:FIRST][11:0] gain_q;

    if (s == 1) begin : g_head
      always_ff @(posedge unit_clk)
        gain_q <= gain_word[LANES-1:1];
    end else begin : g_tail
      always_ff @(posedge unit_clk)
        gain_q <= g_chain[s-1].gain_q[LANES-1:FIRST];
    end
  end

  // register access, a read-modify-write of the column's word in cycles in
  // which the pipeline does not use that bank
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_ACK,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t             access_state_q;
  logic                      access_clk;
  logic [LANES-1:0][11:0]    access_word_q;

  assign access_read = (access_state_q == ACCESS_READ) & ~pipe_access[access_bank];
  assign access_write = (access_state_q == ACCESS_WRITE) & ~pipe_access[access_bank] & ~rst_sync;

  always_ff @(posedge clk) begin
    if (rst_sync)
      access_state_q <= ACCESS_IDLE;
    else begin
      case (access_state_q)
        ACCESS_IDLE:
          if (gain_req)
            access_state_q <= ACCESS_READ;
        ACCESS_READ:
          if (access_read)
            access_state_q <= ACCESS_CAPTURE;
        ACCESS_CAPTURE:
          access_state_q <= gain_write ? ACCESS_WRITE : ACCESS_ACK;
        ACCESS_WRITE:
          if (access_write)
            access_state_q <= ACCESS_ACK;
        ACCESS_ACK:
          access_state_q <= gain_req ? ACCESS_RELEASE : ACCESS_IDLE;
        default:
          if (!gain_req)
            access_state_q <= ACCESS_IDLE;
      endcase
    end
  end

  cg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_state_q == ACCESS_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk)
    access_word_q <= bank_data[access_bank];

  always_comb begin
    write_word = '0;
    for (int r = 0; r < LANES; r++)
      write_word[12*r +: 12] = (gain_lane == LANE_BITS'(r)) ? gain_wdata : access_word_q[r];
  end

  assign gain_ack = access_state_q == ACCESS_ACK;
  assign gain_rdata = access_word_q[gain_lane];

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic lane_clk;

    cg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (adv_scale),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // fine and coarse products
    logic [11:0]        fine_coefficient;
    logic [11:0]        coarse_coefficient;
    logic               valid_1_q;
    logic [9:0]         column_1_q;
    logic [23:0]        product_coefficients;
    logic [1:0]         set_1_q;
    logic               first_1_q;
    logic               closing_1_q;
    logic [7:0]         density_1_q;
    logic signed [34:0] fine_product_q;
    logic signed [35:0] coarse_product_q;

    assign product_coefficients = interp_set[r][1] ? mod_set2[35:12] : interp_set[r][0] ? mod_set1[35:12] : mod_set0[35:12];
    assign fine_coefficient = product_coefficients[11:0];
    assign coarse_coefficient = product_coefficients[23:12];

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_1_q <= 1'b0;
      else
        valid_1_q <= interp_valid[r];
    end

    always_ff @(posedge lane_clk) begin
      column_1_q <= interp_column[r];
      set_1_q <= interp_set[r];
      first_1_q <= interp_first[r];
      closing_1_q <= interp_closing[r];
      density_1_q <= interp_density[r];
      fine_product_q <= $signed(fine_coefficient) * $signed({1'b0, interp_fine_sum[r]});
      coarse_product_q <= $signed(coarse_coefficient) * $signed({1'b0, interp_coarse_sum[r]});
    end

    // modulation factor, clamped to Q2.10
    logic [11:0]        base_coefficient;
    logic signed [37:0] factor_sum;
    logic signed [19:0] factor;
    logic               valid_2_q;
    logic [9:0]         column_2_q;
    logic               first_2_q;
    logic               closing_2_q;
    logic [7:0]         density_2_q;
    logic [11:0]        factor_2_q;

    assign base_coefficient = set_1_q[1] ? mod_set2[11:0] : set_1_q[0] ? mod_set1[11:0] : mod_set0[11:0];
    assign factor_sum = 38'(signed'({1'b0, base_coefficient, 18'd0})) - 38'(fine_product_q)
                        - 38'(coarse_product_q);
    assign factor = 20'(factor_sum >>> 18);

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_2_q <= 1'b0;
      else
        valid_2_q <= valid_1_q;
    end

    always_ff @(posedge lane_clk) begin
      column_2_q <= column_1_q;
      first_2_q <= first_1_q;
      closing_2_q <= closing_1_q;
      density_2_q <= density_1_q;
      if (factor[19])
        factor_2_q <= 12'd0;
      else if (factor[18:12] != 7'd0)
        factor_2_q <= 12'd4095;
      else
        factor_2_q <= factor[11:0];
    end

    // density times gain
    logic [11:0] gain;
    logic        valid_3_q;
    logic [9:0]  column_3_q;
    logic        first_3_q;
    logic        closing_3_q;
    logic [11:0] factor_3_q;
    logic [19:0] density_gain_q;

    if (r == 0) begin : g_top
      assign gain = gain_word[0];
    end else begin : g_inner
      assign gain = g_chain[2*r].gain_q[r];
    end

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_3_q <= 1'b0;
      else
        valid_3_q <= valid_2_q;
    end

    always_ff @(posedge lane_clk) begin
      column_3_q <= column_2_q;
      first_3_q <= first_2_q;
      closing_3_q <= closing_2_q;
      factor_3_q <= factor_2_q;
      density_gain_q <= density_2_q * gain;
    end

    // Q4.8 dose, rounded half up
    logic [31:0] scaled;
    logic        valid_4_q;
    logic [9:0]  column_4_q;
    logic        first_4_q;
    logic        closing_4_q;
    logic [11:0] dose_4_q;

    assign scaled = factor_3_q * density_gain_q;

    always_ff @(posedge lane_clk) begin
      if (rst_sync)
        valid_4_q <= 1'b0;
      else
        valid_4_q <= valid_3_q;
    end

    always_ff @(posedge lane_clk) begin
      column_4_q <= column_3_q;
      first_4_q <= first_3_q;
      closing_4_q <= closing_3_q;
      dose_4_q <= 12'((33'(scaled) + 33'h100000) >> 21);
    end

    assign dose_valid[r] = valid_4_q;
    assign dose_column[r] = column_4_q;
    assign dose_first[r] = first_4_q;
    assign dose_closing[r] = closing_4_q;
    assign dose[r] = dose_4_q;
  end
endmodule
