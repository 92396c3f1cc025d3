module bromo_pec_checks;

  localparam int LANES = 8;

  int held = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      held++;
    end else begin
      failed++;
      if (failed <= 20) $display("CHECK FAIL at %0.3f ns: %s", $realtime, message);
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

  // errors a row's first pixel takes from the left and from above left
  wire signed [7:0] left_error [LANES];
  wire signed [7:0] above_left_error [LANES];
  wire [LANES-1:0] loop_valid;
  wire [9:0] loop_column [LANES];

  for (genvar r = 0; r < LANES; r++) begin : g_lane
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

  always @(posedge clk) begin
    if (rst_sync) begin
      foreach (edge_written[w]) edge_written[w] = 0;
      foreach (line_written[w]) line_written[w] = 0;
      slots_after_reset = 0;
      last_write_slot = -1;
    end else begin
      // a read in the slot of a pending write would delay the write, which the sequencer's gap of 16 slots rules out
      if (adv_requant && edge_pending)
        check(!edge_read, $sformatf("edge-error read of word %0d meets the pending write of word %0d", edge_read_address,
                                    edge_write_address));

      // A read serves lane 0 of its own band, or of the next band at column 1021. A first band uses none, and
      // otherwise every word read was written after the reset.
      if (edge_read && (dose_column[0] == 10'd1021 || !dose_first[0])) begin
        edge_reads_used++;
        check(edge_written[edge_read_address], $sformatf("edge-error word %0d read for use, not written since reset",
                                                        edge_read_address));
      end
      if (line_read && (lane_column[9:0] == 10'd1022 || !lane_first[0])) begin
        line_reads_used++;
        check(line_written[line_read_address], $sformatf("line-buffer word %0d read for use, not written since reset",
                                                        line_read_address));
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
          check(dose_valid == '0, $sformatf("pixel at the requantizer %0d slots after reset", slots_after_reset));
        slots_after_reset++;
      end

      // the error left of column 0 and above left of it is 0, whatever an earlier pixel left behind
      if (adv_requant) begin
        for (int r = 0; r < LANES; r++) begin
          if (dose_valid[r] && dose_column[r] == 10'd0)
            check(above_left_error[r] == 0, $sformatf("lane %0d starts a row with error %0d above left", r,
                                                      above_left_error[r]));
          if (loop_valid[r] && loop_column[r] == 10'd0)
            check(left_error[r] == 0, $sformatf("lane %0d starts a row with error %0d left", r, left_error[r]));
        end
      end

      // a closing lane 3 has zero dose and zero errors around it, so taking it as a row of the frame gives 0 too
      if (adv_requant && dose_valid[3] && dose_closing[3]) begin
        closing_slots++;
        check(dose[3] == 12'd0 && lane2_error == 0 && lane2_prev == 0 && lane3_error == 0,
              $sformatf("closing lane 3 at column %0d: dose %0d, errors %0d %0d %0d", dose_column[3], dose[3],
                        lane2_error, lane2_prev, lane3_error));
      end

      // every column of a closing band is tagged as closing and not first
      if (take_column && band_closing)
        check(!band_frame_first, "column of a closing band tagged as a frame's first");
    end
  end

  final begin
    $display("bench checks: %0d edge-error and %0d line-buffer reads in use, %0d closing slots of lane 3",
             edge_reads_used, line_reads_used, closing_slots);
    $display("bench checks: a band's first edge-error read came %0d slots after the last write before it, at the closest",
             closest_read);
    $display("bench checks: %0d held, %0d failed", held, failed);
  end

endmodule

bind bromo_pec_tb bromo_pec_checks u_checks ();
