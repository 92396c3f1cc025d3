module bromo_pec_checks;

  localparam int LANES = 8;

  int held = 0;
  int failed = 0;
  int failures [string];

  // the first five failures of each check are printed
  function automatic void check(bit condition, string name, string message);
    if (condition) begin
      held++;
    end else begin
      failed++;
      if (!failures.exists(name)) failures[name] = 0;
      failures[name]++;
      if (failures[name] <= 5) $display("CHECK FAIL at %0.3f ns: %s: %s", $realtime, name, message);
    end
  endfunction

  wire clk = bromo_pec_tb.dut.clk;
  wire rst_sync = bromo_pec_tb.dut.rst_sync;

  // edge-error memory: a read never meets a pending write
  wire adv_requant = bromo_pec_tb.dut.u_requant.adv_requant;
  wire edge_read = bromo_pec_tb.dut.u_requant.edge_read;
  wire edge_write = bromo_pec_tb.dut.u_requant.edge_write;
  wire edge_pending = bromo_pec_tb.dut.u_requant.write_pending_q;
  wire [7:0] edge_write_address = bromo_pec_tb.dut.u_requant.write_address_q;
  wire [7:0] edge_read_address = bromo_pec_tb.dut.u_requant.edge_read_address;
  wire [LANES-1:0] dose_valid = bromo_pec_tb.dut.u_requant.dose_valid;
  wire [LANES-1:0] dose_first = bromo_pec_tb.dut.u_requant.dose_first;
  wire [LANES-1:0] dose_closing = bromo_pec_tb.dut.u_requant.dose_closing;
  wire [LANES-1:0][11:0] dose = bromo_pec_tb.dut.u_requant.dose;
  wire [LANES-1:0][9:0] dose_column = bromo_pec_tb.dut.u_requant.dose_column;

  // line buffer
  wire adv_fine = bromo_pec_tb.dut.u_fine.adv_fine;
  wire line_read = bromo_pec_tb.dut.u_fine.line_read;
  wire line_write = bromo_pec_tb.dut.u_fine.line_write;
  wire [7:0] line_write_address = bromo_pec_tb.dut.u_fine.write_address_q;
  wire [7:0] line_read_address = bromo_pec_tb.dut.u_fine.line_read_address;
  wire [LANES-1:0] lane_first = bromo_pec_tb.dut.u_fine.lane_first;
  wire [10*LANES-1:0] lane_column = bromo_pec_tb.dut.u_fine.lane_column;

  // lane 3's loop inputs and the stream sequencer
  wire signed [7:0] lane2_error = bromo_pec_tb.dut.u_requant.g_lane[2].carry_error_q;
  wire signed [7:0] lane2_prev = bromo_pec_tb.dut.u_requant.g_lane[2].carry_prev_q;
  wire signed [7:0] lane3_error = bromo_pec_tb.dut.u_requant.g_lane[3].carry_error_q;
  wire decide = bromo_pec_tb.dut.u_stream_in.decide;
  wire take_column = bromo_pec_tb.dut.u_stream_in.take_column;
  wire band_closing = bromo_pec_tb.dut.u_stream_in.band_closing_q;
  wire band_frame_first = bromo_pec_tb.dut.u_stream_in.band_frame_first_q;
  wire band_frame_last = bromo_pec_tb.dut.u_stream_in.band_frame_last_q;
  wire band_seam = bromo_pec_tb.dut.u_stream_in.band_seam_q;
  wire band_open = bromo_pec_tb.dut.u_stream_in.band_open_q;
  wire band_finish = bromo_pec_tb.dut.u_stream_in.band_finish;
  wire seam_follows = bromo_pec_tb.dut.u_stream_in.seam_follows;

  // interpolation windows, lane 0's loop and the output's closing tag
  wire adv_coarse = bromo_pec_tb.dut.u_coarse.adv_coarse;
  wire [LANES-1:0] coarse_valid = bromo_pec_tb.dut.u_coarse.fine_valid;
  wire [LANES-1:0][9:0] coarse_column = bromo_pec_tb.dut.u_coarse.fine_column;
  wire signed [7:0] lane0_error_down = bromo_pec_tb.dut.u_requant.g_lane[0].g_down.error_down_q;
  wire [3:0] lane0_level = bromo_pec_tb.dut.u_requant.g_lane[0].level_q;
  wire adv_out = bromo_pec_tb.dut.u_stream_out.adv_out_q;
  wire write_beat = bromo_pec_tb.dut.u_stream_out.write_beat;
  wire beat_closing = bromo_pec_tb.dut.u_stream_out.beat_closing;
  wire [LANES-1:0] out_valid = bromo_pec_tb.dut.u_stream_out.out_valid;
  wire [LANES-1:0] out_closing = bromo_pec_tb.dut.u_stream_out.out_closing;
  wire [10*LANES-1:0] out_column = bromo_pec_tb.dut.u_stream_out.out_column;

  // errors a row's first pixel takes from the left and from above left
  wire signed [7:0] left_error [LANES];
  wire signed [7:0] above_left_error [LANES];
  wire [LANES-1:0] loop_valid;
  wire [9:0] loop_column [LANES];

  wire [LANES-1:0] window_load;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    assign window_load[r] = bromo_pec_tb.dut.u_coarse.g_lane[r].window_load;
    assign left_error[r] = bromo_pec_tb.dut.u_requant.g_lane[r].carry_error_q;
    assign above_left_error[r] = bromo_pec_tb.dut.u_requant.g_lane[r].above_left_error;
    assign loop_valid[r] = bromo_pec_tb.dut.u_requant.g_lane[r].valid_q;
    assign loop_column[r] = bromo_pec_tb.dut.u_requant.g_lane[r].column_q;
  end

  // words written since the last compute reset, by writes outside it
  bit edge_written [256];
  bit line_written [256];
  int slots_after_reset = 0;
  int edge_reads_used = 0;
  int line_reads_used = 0;
  int closing_slots = 0;
  // slots from a band's last edge-error write to the next band's first read
  longint slot = 0;
  longint last_write_slot = -1;
  longint closest_read = -1;
  // column of each lane's last window load since the reset, -1 for none
  int window_column [LANES];
  int window_loads = 0;
  // lane 0's valid, column and closing tag, deskewed like its level
  bit deskew_valid [2*(LANES-1)];
  int deskew_column [2*(LANES-1)];
  bit deskew_closing [2*(LANES-1)];
  int beats_written = 0;
  bit lane0_emptied = 0;
  int empty_slots = 0;
  // slots whose seam tag depends on how the seam register is cleared
  int seam_empty_slots = 0;
  int seam_closing_bands = 0;

  always @(posedge clk) begin
    if (rst_sync) begin
      foreach (edge_written[w]) edge_written[w] = 0;
      foreach (line_written[w]) line_written[w] = 0;
      slots_after_reset = 0;
      last_write_slot = -1;
      foreach (window_column[r]) window_column[r] = -1;
      lane0_emptied = 0;
    end else begin
      // a read in the slot of a pending write would delay the write, which the sequencer's gap of 16 slots rules out
      if (adv_requant && edge_pending)
        check(!edge_read, "read_meets_write",
              $sformatf("edge-error read of word %0d meets the pending write of word %0d", edge_read_address,
                        edge_write_address));

      // A read serves lane 0 of its own band, or of the next band at column 1021. A first band uses none, and
      // otherwise every word read was written after the reset.
      if (edge_read && (dose_column[0] == 10'd1021 || !dose_first[0])) begin
        edge_reads_used++;
        check(edge_written[edge_read_address], "edge_unwritten",
              $sformatf("edge-error word %0d read for use, not written since reset", edge_read_address));
      end
      if (line_read && (lane_column[9:0] == 10'd1022 || !lane_first[0])) begin
        line_reads_used++;
        check(line_written[line_read_address], "line_unwritten",
              $sformatf("line-buffer word %0d read for use, not written since reset", line_read_address));
      end
      if (edge_read && dose_column[0] == 10'd1 && last_write_slot >= 0
          && (closest_read < 0 || slot - last_write_slot < closest_read))
        closest_read = slot - last_write_slot;
      if (edge_write) begin
        edge_written[edge_write_address] = 1;
        last_write_slot = slot;
      end
      if (adv_requant) slot++;
      if (line_write) line_written[line_write_address] = 1;

      // a pixel left behind by a reset is followed by at least 8 empty slots
      if (adv_requant) begin
        if (slots_after_reset < 8)
          check(dose_valid == '0, "pixel_after_reset",
                $sformatf("pixel at the requantizer %0d slots after reset", slots_after_reset));
        slots_after_reset++;
      end

      // the error left of column 0 and above left of it is 0, whatever an earlier pixel left behind
      if (adv_requant) begin
        for (int r = 0; r < LANES; r++) begin
          if (dose_valid[r] && dose_column[r] == 10'd0)
            check(above_left_error[r] == 0, "row_start_error",
                  $sformatf("lane %0d starts a row with error %0d above left", r, above_left_error[r]));
          if (loop_valid[r] && loop_column[r] == 10'd0)
            check(left_error[r] == 0, "row_start_error",
                  $sformatf("lane %0d starts a row with error %0d left", r, left_error[r]));
        end
      end

      // a closing lane 3 has zero dose and zero errors around it, so taking it as a row of the frame gives 0 too
      if (adv_requant && dose_valid[3] && dose_closing[3]) begin
        closing_slots++;
        check(dose[3] == 12'd0 && lane2_error == 0 && lane2_prev == 0 && lane3_error == 0, "closing_lane3",
              $sformatf("closing lane 3 at column %0d: dose %0d, errors %0d %0d %0d", dose_column[3], dose[3],
                        lane2_error, lane2_prev, lane3_error));
      end

      if (decide && !take_column && !band_open && band_seam) seam_empty_slots++;
      if (band_finish && band_frame_last && !band_closing && !seam_follows && band_seam) seam_closing_bands++;

      // every column of a closing band is tagged as closing and not first
      if (take_column && band_closing)
        check(!band_frame_first, "closing_first", "column of a closing band tagged as a frame's first");

      // A lane copies the window that the lane above loaded for the same column, so a window loaded by a pixel left
      // over from a reset is replaced before the lane below takes it.
      if (adv_coarse) begin
        for (int r = 1; r < LANES; r++) begin
          if (window_load[r]) begin
            window_loads++;
            check(window_column[r-1] == int'(coarse_column[r]), "window_source",
                  $sformatf("lane %0d loads the window of column %0d, lane %0d last loaded column %0d", r,
                            coarse_column[r], r - 1, window_column[r-1]));
          end
        end
        for (int r = 0; r < LANES; r++)
          if (window_load[r]) window_column[r] = coarse_column[r];
      end

      // lane 0's tags of an empty slot leave no error and no level behind
      if (adv_requant && lane0_emptied) begin
        empty_slots++;
        check(left_error[0] == 0 && lane0_error_down == 0 && lane0_level == 0, "lane0_empty",
              $sformatf("lane 0 after an empty slot: errors %0d %0d, level %0d", left_error[0], lane0_error_down,
                        lane0_level));
      end
      if (adv_requant) lane0_emptied = !loop_valid[0];

      // every beat takes its closing tag from lane 0's pixel of the same column
      if (write_beat) begin
        beats_written++;
        check(deskew_valid[2*(LANES-1)-1] && deskew_column[2*(LANES-1)-1] == int'(out_column[10*LANES-1 -: 10])
              && deskew_closing[2*(LANES-1)-1] == beat_closing, "beat_closing",
              $sformatf("beat of column %0d closing %0d, lane 0 gave valid %0d column %0d closing %0d",
                        out_column[10*LANES-1 -: 10], beat_closing, deskew_valid[2*(LANES-1)-1],
                        deskew_column[2*(LANES-1)-1], deskew_closing[2*(LANES-1)-1]));
      end
      if (adv_out) begin
        for (int k = 2*(LANES-1) - 1; k > 0; k--) begin
          deskew_valid[k] = deskew_valid[k-1];
          deskew_column[k] = deskew_column[k-1];
          deskew_closing[k] = deskew_closing[k-1];
        end
        deskew_valid[0] = out_valid[0];
        deskew_column[0] = out_column[9:0];
        deskew_closing[0] = out_closing[0];
      end
    end
  end

  final begin
    $display("bench checks: %0d edge-error and %0d line-buffer reads in use, %0d closing slots of lane 3",
             edge_reads_used, line_reads_used, closing_slots);
    $display("bench checks: %0d window loads below lane 0, %0d beats, %0d slots of lane 0 after an empty one",
             window_loads, beats_written, empty_slots);
    $display("bench checks: %0d empty slots between bands tagged as a seam, %0d closing bands after a seam band",
             seam_empty_slots, seam_closing_bands);
    $display("bench checks: a band's first edge-error read came %0d slots after the last write before it, at the closest",
             closest_read);
    foreach (failures[name]) $display("bench checks: %s failed %0d times", name, failures[name]);
    $display("bench checks: %0d held, %0d failed", held, failed);
  end

endmodule

bind bromo_pec_tb bromo_pec_checks u_checks ();
