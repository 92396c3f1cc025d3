`timescale 1ns / 1ps

module requantizer_tb;

  import bromo_pec_model_pkg::*;

  localparam int LANES = 8;
  localparam real DRIVE_NS = 0.1;
  localparam int BANDS = 7;
  localparam int LEAST_GAP = 16;

  logic clk = 1'b0;
  logic rst_sync = 1'b1;
  logic adv_requant = 1'b1;
  logic [LANES-1:0] dose_valid = '0;
  logic [LANES-1:0][11:0] dose = '0;
  logic [LANES-1:0][9:0] dose_column = '0;
  logic [LANES-1:0] dose_first = '0;
  logic [LANES-1:0] dose_closing = '0;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][3:0] out_level;
  logic [LANES-1:0][9:0] out_column;
  logic [LANES-1:0] out_closing;
  logic signed [7:0] out_error [LANES];

  initial forever #0.5 clk = ~clk;

  requantizer #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_sync(rst_sync),
    .scan_en(1'b0),
    .adv_requant(adv_requant),
    .dose_valid(dose_valid),
    .dose(dose),
    .dose_column(dose_column),
    .dose_first(dose_first),
    .dose_closing(dose_closing),
    .out_valid(out_valid),
    .out_level(out_level),
    .out_column(out_column),
    .out_closing(out_closing)
  );

  // the loop register holds the error of the pixel whose level is at the port
  for (genvar r = 0; r < LANES; r++) begin : g_error
    assign out_error[r] = dut.g_lane[r].carry_error_q;
  end

  // Bands as the sequencer sends them: a frame of three bands, a seam band that
  // carries its last row in lane 0 and the next frame's first rows below, one
  // more band, a closing band, then the first band of another frame.
  bit band_first[BANDS] = '{1, 0, 0, 0, 0, 0, 1};
  bit band_closing[BANDS] = '{0, 0, 0, 0, 0, 1, 0};
  bit band_seam[BANDS] = '{0, 0, 0, 1, 0, 0, 0};

  longint dose_table [BANDS][LANES][COLUMNS];
  int expected_level [BANDS][LANES][COLUMNS];
  int expected_error [BANDS][LANES][COLUMNS];

  int passed = 0;
  int failed = 0;
  int reported = 0;

  function automatic void fail(string message);
    failed++;
    if (reported < 20) $display("FAIL at %0.3f ns: %s", $realtime, message);
    reported++;
  endfunction

  function automatic bit lane_first(int b, int r);
    return r == 0 && band_first[b] && !band_seam[b];
  endfunction

  function automatic bit lane_closing(int b, int r);
    return band_closing[b] || (r == 0 && band_seam[b]);
  endfunction

  // the whole Q4.8 range, runs of the largest dose and rows of nothing else
  function automatic longint draw_dose(int b, int r, int x);
    int segment;
    if (b == 1 && r == 3) return 4095;
    if (b == 4 && r == 5) return 0;
    segment = (x / 128 + b + r) % 8;
    case (segment)
      0: return (32 * x + 5 * r + b) % 4096;
      1: return 4095;
      2: return $urandom_range(4095);
      3: return 3800 + $urandom_range(295);
      4: return (x % 24) < 13 ? 4095 : $urandom_range(4095);
      5: return (x % 16) < 6 ? 0 : $urandom_range(300);
      6: return 2040 + $urandom_range(2055);
      default: return x >= 1000 ? 4095 : $urandom_range(4095);
    endcase
  endfunction

  // rows in scan order; a row outside its frame has level 0 and error 0
  task automatic compute_expected();
    int above[COLUMNS];
    int zero_row[COLUMNS];
    foreach (above[x]) begin
      above[x] = 0;
      zero_row[x] = 0;
    end
    for (int b = 0; b < BANDS; b++) begin
      for (int r = 0; r < LANES; r++) begin
        longint row_dose[COLUMNS];
        int row_level[COLUMNS];
        int row_error[COLUMNS];
        bit outside;
        outside = r == 0 ? lane_first(b, r) : lane_closing(b, r);
        // the row below a closing lane 0 starts a frame
        if (r == 1 && lane_closing(b, 0)) above = zero_row;
        for (int x = 0; x < COLUMNS; x++) row_dose[x] = dose_table[b][r][x];
        if (outside) begin
          row_level = zero_row;
          row_error = zero_row;
        end else begin
          requantize_row(row_dose, above, row_level, row_error);
        end
        for (int x = 0; x < COLUMNS; x++) begin
          expected_level[b][r][x] = row_level[x];
          expected_error[b][r][x] = row_error[x];
        end
        above = row_error;
      end
    end
  endtask

  // slots of lane 0; lane r takes slot s - 2r
  typedef struct {
    bit valid;
    int band;
    int column;
  } slot_t;

  slot_t slots[$];

  task automatic plan_slots();
    for (int b = 0; b < BANDS; b++) begin
      slot_t slot;
      int gap;
      gap = b == 0 ? 3 : LEAST_GAP + $urandom_range(4);
      slot.valid = 0;
      slot.band = 0;
      slot.column = 0;
      repeat (gap) slots.push_back(slot);
      for (int x = 0; x < COLUMNS; x++) begin
        slot.valid = 1;
        slot.band = b;
        slot.column = x;
        slots.push_back(slot);
      end
    end
    begin
      slot_t slot;
      slot.valid = 0;
      slot.band = 0;
      slot.column = 0;
      repeat (2 * LANES + 8) slots.push_back(slot);
    end
  endtask

  function automatic slot_t lane_slot(int s, int r);
    slot_t idle;
    idle.valid = 0;
    idle.band = 0;
    idle.column = 0;
    if (s - 2 * r < 0 || s - 2 * r >= slots.size()) return idle;
    return slots[s - 2 * r];
  endfunction

  // stimulus
  int slot_index = 0;
  int stall_percent = 0;
  bit running = 0;

  always @(posedge clk) begin
    if (running && adv_requant && !rst_sync) slot_index++;
    if (running) begin
      for (int r = 0; r < LANES; r++) begin
        slot_t slot;
        slot = lane_slot(slot_index, r);
        dose_valid[r] <= #(DRIVE_NS) slot.valid;
        dose[r] <= #(DRIVE_NS) slot.valid ? 12'(dose_table[slot.band][r][slot.column]) : 12'($urandom_range(4095));
        dose_column[r] <= #(DRIVE_NS) 10'(slot.column);
        dose_first[r] <= #(DRIVE_NS) slot.valid && lane_first(slot.band, r);
        dose_closing[r] <= #(DRIVE_NS) slot.valid && lane_closing(slot.band, r);
      end
      adv_requant <= #(DRIVE_NS) rst_sync || $urandom_range(99) >= stall_percent;
    end
  end

  // every output slot in order, lane by lane
  int next_band[LANES];
  int next_column[LANES];
  int levels_checked = 0;
  int saturated = 0;
  bit adv_taken = 0;

  always @(posedge clk) adv_taken = adv_requant && !rst_sync;

  always @(negedge clk) begin
    if (running && adv_taken) begin
      for (int r = 0; r < LANES; r++) begin
        int b;
        int x;
        if (out_valid[r] !== 1'b1) begin
          if (out_valid[r] !== 1'b0) fail($sformatf("lane %0d: out_valid %b", r, out_valid[r]));
          continue;
        end
        b = next_band[r];
        x = next_column[r];
        if (b >= BANDS) begin
          fail($sformatf("lane %0d: output after the last band", r));
          continue;
        end
        if (out_column[r] !== 10'(x) || out_closing[r] !== lane_closing(b, r)) begin
          fail($sformatf("lane %0d band %0d: column %0d closing %b, expected column %0d closing %b", r, b,
                         out_column[r], out_closing[r], x, lane_closing(b, r)));
        end else if (out_level[r] !== 4'(expected_level[b][r][x]) || out_error[r] !== 8'(expected_error[b][r][x])) begin
          fail($sformatf("lane %0d band %0d column %0d, dose %0d: level %0d error %0d, expected level %0d error %0d", r, b,
                         x, dose_table[b][r][x], out_level[r], out_error[r], expected_level[b][r][x],
                         expected_error[b][r][x]));
        end else begin
          passed++;
        end
        levels_checked++;
        if (expected_level[b][r][x] == 15 && expected_error[b][r][x] == 127) saturated++;
        next_column[r] = x == COLUMNS - 1 ? 0 : x + 1;
        if (x == COLUMNS - 1) next_band[r] = b + 1;
      end
    end
  end

  initial begin
    int seed;
    int dose_above_2039;
    int dose_max_count;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dose_above_2039 = 0;
    dose_max_count = 0;
    for (int b = 0; b < BANDS; b++) begin
      for (int r = 0; r < LANES; r++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          dose_table[b][r][x] = draw_dose(b, r, x);
          if (dose_table[b][r][x] > 2039) dose_above_2039++;
          if (dose_table[b][r][x] == 4095) dose_max_count++;
        end
      end
    end
    compute_expected();
    plan_slots();
    foreach (next_band[r]) begin
      next_band[r] = 0;
      next_column[r] = 0;
    end

    // reset with the clock gates open, then the bands with stalls of every length
    running = 1;
    repeat (4) @(posedge clk);
    rst_sync <= #(DRIVE_NS) 1'b0;
    stall_percent = 30;
    while (slot_index < slots.size()) @(posedge clk);
    stall_percent = 0;
    repeat (10) @(posedge clk);

    for (int r = 0; r < LANES; r++) begin
      if (next_band[r] != BANDS) fail($sformatf("lane %0d: %0d bands and %0d columns out, expected %0d bands", r,
                                                next_band[r], next_column[r], BANDS));
    end
    // level 15 with error 127 means v of 3967 or more, so both clamps act on all but v = 3967
    $display("%0d levels checked; doses above 2039: %0d, doses of 4095: %0d; level 15 with error 127: %0d",
             levels_checked, dose_above_2039, dose_max_count, saturated);
    if (dose_above_2039 < 20000) fail($sformatf("only %0d doses above 2039", dose_above_2039));
    if (saturated < 5000) fail($sformatf("only %0d pixels at level 15 with error 127", saturated));
    if (levels_checked != BANDS * LANES * COLUMNS) fail($sformatf("%0d levels checked, expected %0d", levels_checked,
                                                                  BANDS * LANES * COLUMNS));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("REQUANT FAIL");
      $error("requantizer unit test failed");
    end else begin
      $display("REQUANT PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog: still running after 200 us");
    $display("REQUANT FAIL");
    $error("requantizer unit test timed out");
    $finish;
  end

endmodule
