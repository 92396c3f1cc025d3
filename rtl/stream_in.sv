module stream_in #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_sync,
  input  logic                  scan_en,
  input  logic                  adv_in,

  input  logic [8*LANES-1:0]    s_axis_tdata,
  input  logic [2:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic                  seq_ready,
  input  logic                  out_ready,
  input  logic                  band_done,

  output logic [LANES-1:0]      lane_valid,
  output logic [8*LANES-1:0]    lane_density,
  output logic [10*LANES-1:0]   lane_column,
  output logic [2*LANES-1:0]    lane_set,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_closing,

  output logic                  hdr_valid,
  output logic [8*LANES-1:0]    hdr_data,
  output logic [3:0]            hdr_beat,
  output logic                  hdr_row_last,
  output logic                  hdr_hold,
  output logic                  hdr_load,
  output logic                  hdr_dual,
  output logic                  hdr_last,
  output logic [1:0]            hdr_set,
  input  logic                  hdr_ready,
  input  logic [7:0]            coarse_produced,

  output logic                  band_start,
  output logic                  band_load,
  output logic [1:0]            band_set,
  output logic [15:0]           band_count,
  output logic                  frame_open,
  output logic                  hdr_short,
  output logic                  hdr_long,
  output logic                  last_early,
  output logic                  last_late,
  output logic                  frame_err
);

  localparam int ROW_BEATS = 128 / LANES;
  localparam int DEPTH = 4;
  localparam int LANE_GAP = 16;

  typedef struct packed {
    logic [8*LANES-1:0] data;
    logic               header;
    logic               frame_first;
    logic               frame_last;
    logic               seam;
    logic               seam_next;
    logic [1:0]         set;
    logic               last;
  } beat_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] column;
    logic [1:0] set;
    logic       first;
    logic       closing;
  } tag_t;

  typedef enum logic [1:0] {
    BETWEEN,
    HEADER,
    COLUMNS,
    DROP
  } phase_t;

  // beat classification

  phase_t      phase_q;
  logic [9:0]  in_column_q;
  logic        in_column_end_q;
  logic [5:0]  in_header_q;
  logic        in_frame_first_q;
  logic        in_frame_last_q;
  logic        in_seam_q;
  logic [1:0]  in_set_q;
  logic        seam_pending_q;
  logic        frame_open_q;
  logic        closing_active_q;
  logic [1:0]  start_pending_q;
  logic [1:0]  bands_live_q;
  logic [15:0] band_count_q;
  logic        tready_q;
  logic        closing_done;

  logic        accept;
  logic        starting;
  logic        is_header;
  logic        frame_first_now;
  logic        frame_last_now;
  logic        seam_now;
  logic [1:0]  set_next;
  logic [1:0]  set_now;
  logic [5:0]  header_beats;
  logic [5:0]  header_next;
  logic        header_full;
  logic        column_end;
  logic        dropping;
  logic        keep_header;
  logic        long_header;
  logic        keep_column;
  logic        band_end;
  logic        frame_end;
  logic        seam_request;
  logic        closing_start;
  logic        write_beat;

  assign accept = s_axis_tvalid & tready_q;
  assign starting = phase_q == BETWEEN;
  assign is_header = s_axis_tuser[0];
  assign frame_first_now = starting ? (s_axis_tuser[1] | ~frame_open_q) : in_frame_first_q;
  assign frame_last_now = starting ? s_axis_tuser[2] : in_frame_last_q;
  assign seam_now = starting ? seam_pending_q : in_seam_q;

  // kernel set of each band, 0, 1 and 2 in turn
  assign set_next = (in_set_q == 2'd2) ? 2'd0 : in_set_q + 2'd1;
  assign set_now = starting ? set_next : in_set_q;
  assign header_next = starting ? 6'd1 : in_header_q + 6'd1;

  // header rows 0 to 2 for a first band, 1 and 2 at a seam, one row otherwise
  always_comb begin
    if (!in_frame_first_q)
      header_beats = 6'(ROW_BEATS);
    else if (in_seam_q)
      header_beats = 6'(2 * ROW_BEATS);
    else
      header_beats = 6'(3 * ROW_BEATS);
  end

  assign header_full = ~starting & (in_header_q == header_beats);
  assign column_end = (phase_q == COLUMNS) & in_column_end_q;
  assign dropping = phase_q == DROP;

  assign keep_header = is_header & ~dropping & (phase_q != COLUMNS) & ~header_full;
  assign long_header = is_header & ~dropping & ((phase_q == COLUMNS) | header_full);
  assign keep_column = ~is_header & ~dropping;
  assign band_end = keep_column & (s_axis_tlast | column_end);
  assign frame_end = band_end & frame_last_now;
  assign seam_request = frame_end & s_axis_tuser[1];
  assign closing_start = frame_end & ~s_axis_tuser[1];
  assign write_beat = accept & (keep_header | keep_column);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      phase_q <= BETWEEN;
      in_column_q <= '0;
      in_column_end_q <= 1'b0;
      in_header_q <= '0;
      in_frame_first_q <= 1'b0;
      in_frame_last_q <= 1'b0;
      in_seam_q <= 1'b0;
      in_set_q <= 2'd2;
      seam_pending_q <= 1'b0;
      frame_open_q <= 1'b0;
    end else if (accept) begin
      if (starting) begin
        in_frame_first_q <= frame_first_now;
        in_frame_last_q <= frame_last_now;
        in_seam_q <= seam_pending_q;
        in_set_q <= set_next;
        seam_pending_q <= 1'b0;
        frame_open_q <= 1'b1;
      end

      if (dropping) begin
        if (s_axis_tlast) begin
          phase_q <= BETWEEN;
        end
      end else if (keep_header) begin
        phase_q <= HEADER;
        in_header_q <= header_next;
      end else if (keep_column) begin
        in_column_q <= (phase_q == COLUMNS) ? in_column_q + 10'd1 : 10'd1;
        in_column_end_q <= (phase_q == COLUMNS) & (in_column_q == 10'd1022);
        if (band_end) begin
          phase_q <= s_axis_tlast ? BETWEEN : DROP;
        end else begin
          phase_q <= COLUMNS;
        end
      end

      if (frame_end) begin
        frame_open_q <= 1'b0;
      end

      if (seam_request) begin
        seam_pending_q <= 1'b1;
      end
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      hdr_short <= 1'b0;
      hdr_long <= 1'b0;
      last_early <= 1'b0;
      last_late <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      hdr_short <= accept & keep_column & (phase_q != COLUMNS) & ~header_full;
      hdr_long <= accept & long_header;
      last_early <= accept & keep_column & s_axis_tlast & ~column_end;
      last_late <= accept & keep_column & ~s_axis_tlast & column_end;
      frame_err <= accept & starting & (s_axis_tuser[1] == frame_open_q);
    end
  end

  // band starts and input ready

  // A band start is issued only while at most one earlier band is still in
  // the pipeline. Lane 0 of a seam band uses the set of the band before it,
  // so two bands in flight can hold two sets and the start loads the third.
  logic       band_start_now;
  logic       closing_start_now;
  logic       start_issue;
  logic [1:0] start_pending_left;
  logic [1:0] start_pending_next;
  logic [1:0] bands_live_next;
  logic       start_room;
  logic       closing_done_q;
  logic       closing_active_next;
  logic       fifo_room;
  logic [1:0] pending_closing_q;
  logic [1:0] pending_closing_left;
  logic       issue_closing;
  logic [1:0] issue_set_q;
  logic [1:0] issue_set_next;

  assign band_start_now = accept & starting;
  assign closing_start_now = accept & closing_start;
  assign start_issue = (start_pending_q != 2'd0) & (bands_live_q < 2'd2);
  assign start_pending_left = start_pending_q - 2'(start_issue);
  assign start_pending_next = start_pending_left + 2'(band_start_now) + 2'(closing_start_now);
  assign bands_live_next = bands_live_q + 2'(start_issue) - 2'(band_done);

  // the input stays open while every waiting start can go out next cycle
  always_comb begin
    case ({band_start_now, closing_start_now})
      2'b00:   start_room = (start_pending_left == 2'd0)
                            | ((start_pending_left == 2'd1) & (bands_live_next < 2'd2));
      2'b11:   start_room = 1'b0;
      default: start_room = (start_pending_left == 2'd0) & (bands_live_next < 2'd2);
    endcase
  end

  assign closing_active_next = (closing_active_q & ~closing_done_q) | closing_start_now;

  // Starts wait in order, a closing start behind the start of its own last
  // band when one beat opens and ends that band. A start is accepted only
  // once every earlier start has been issued, so a new start takes entry 0.
  // A closing start loads no set and leaves a waiting commit in place.
  assign issue_closing = pending_closing_q[0];
  assign pending_closing_left = start_issue ? {1'b0, pending_closing_q[1]} : pending_closing_q;
  assign issue_set_next = (issue_set_q == 2'd2) ? 2'd0 : issue_set_q + 2'd1;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      start_pending_q <= '0;
      bands_live_q <= '0;
      band_count_q <= '0;
      closing_active_q <= 1'b0;
      closing_done_q <= 1'b0;
      tready_q <= 1'b0;
      pending_closing_q <= '0;
      issue_set_q <= 2'd2;
      band_start <= 1'b0;
      band_load <= 1'b0;
      band_set <= 2'd0;
    end else begin
      start_pending_q <= start_pending_next;
      bands_live_q <= bands_live_next;
      if (start_issue) begin
        band_count_q <= band_count_q + 16'd1;
      end
      closing_active_q <= closing_active_next;
      closing_done_q <= closing_done;
      tready_q <= fifo_room & ~closing_active_next & start_room;
      pending_closing_q <= pending_closing_left
                           | {band_start_now & closing_start_now, closing_start_now & ~band_start_now};
      if (start_issue & ~issue_closing) begin
        issue_set_q <= issue_set_next;
      end
      band_start <= start_issue;
      band_load <= start_issue & ~issue_closing;
      band_set <= issue_set_next;
    end
  end

  assign s_axis_tready = tready_q;
  assign band_count = band_count_q;

  // STATUS counts a waiting seam as an open frame
  assign frame_open = frame_open_q | seam_pending_q;

  // input skid buffer

  beat_t      fifo_q [DEPTH];
  beat_t      beat_in;
  beat_t      head;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [2:0] fifo_count;
  logic       fifo_nonempty;
  logic       pop;

  assign beat_in.data = s_axis_tdata;
  assign beat_in.header = is_header;
  assign beat_in.frame_first = frame_first_now;
  assign beat_in.frame_last = frame_last_now;
  assign beat_in.seam = seam_now;
  assign beat_in.seam_next = seam_request;
  assign beat_in.set = set_now;
  assign beat_in.last = s_axis_tlast;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic  entry_clk;
    beat_t entry_q;

    cg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_beat & (write_ptr_q[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_in;
    end

    assign fifo_q[i] = entry_q;
  end

  assign head = fifo_q[read_ptr_q[1:0]];
  assign fifo_count = write_ptr_q - read_ptr_q;
  assign fifo_nonempty = write_ptr_q != read_ptr_q;

  // room for a beat in the next cycle, whatever this cycle brings
  assign fifo_room = fifo_count + 3'(tready_q) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(write_beat);
      read_ptr_q <= read_ptr_q + 3'(pop);
    end
  end

  // band sequencer

  logic       band_open_q;
  logic       band_frame_first_q;
  logic       band_frame_last_q;
  logic       band_seam_q;
  logic       band_seam_next_q;
  logic [1:0] band_set_q;
  logic [1:0] band_top_set_q;
  logic       band_closing_q;
  logic [3:0] hdr_beat_q;
  logic [1:0] hdr_row_q;
  logic       columns_q;
  logic [9:0] column_q;
  logic [7:0] credit_need_q;
  logic       pad_q;
  logic [4:0] gap_q;
  logic       pass_seen_q;

  logic       header_done;
  logic       hdr_fire;
  logic       zero_source;
  logic [9:0] column_next;
  logic [7:0] credit_need_next;
  logic       credit_ok;
  logic       column_ready;
  logic       decide;
  logic       take_column;
  logic       band_finish;
  logic       seam_follows;
  logic       open_band;
  logic       gap_done;
  logic       frame_first_band;
  logic       frame_last_band;
  logic       seam_band;
  logic [1:0] set_band;
  logic [1:0] header_rows;

  // the header starts in the cycle that opens the band, so that a band
  // takes exactly its header and column beats
  assign frame_first_band = band_open_q ? band_frame_first_q : head.frame_first;
  assign frame_last_band = band_open_q ? band_frame_last_q : head.frame_last;
  assign seam_band = band_open_q ? band_seam_q : head.seam;
  assign set_band = band_open_q ? band_set_q : head.set;
  assign header_rows = ~frame_first_band ? 2'd1 : seam_band ? 2'd2 : 2'd3;
  assign header_done = hdr_row_q == header_rows;

  // A first band loads row 0 into the row store unless it is a seam band,
  // whose row 0 came with the band before. Its last two header rows then
  // feed one pass that forms S(-1) and S(0).
  assign hdr_valid = ~header_done & (band_closing_q | fifo_nonempty);
  assign hdr_data = (band_closing_q | ~head.header) ? '0 : head.data;
  assign hdr_beat = hdr_beat_q;
  assign hdr_row_last = hdr_beat_q == 4'(ROW_BEATS - 1);
  assign hdr_load = frame_first_band & ~seam_band & (hdr_row_q == 2'd0);
  assign hdr_hold = frame_first_band & (hdr_row_q == header_rows - 2'd2);
  assign hdr_dual = frame_first_band & (hdr_row_q == header_rows - 2'd1);
  assign hdr_last = frame_last_band & ~band_closing_q;
  assign hdr_set = set_band;
  assign hdr_fire = hdr_valid & hdr_ready;

  // column x needs min(x/8 + 2, 128) coarse pairs of its band's pass
  assign column_next = column_q + 10'd1;
  assign credit_need_next = (column_next[9:3] >= 7'd126) ? 8'd128 : {1'b0, column_next[9:3]} + 8'd2;
  assign credit_ok = coarse_produced >= credit_need_q;

  assign zero_source = band_closing_q | pad_q;
  assign gap_done = gap_q == 5'(LANE_GAP);
  assign column_ready = credit_ok & (zero_source | (fifo_nonempty & ~head.header))
                        & (columns_q | (band_open_q & header_done & gap_done & pass_seen_q));

  // slots between bands are always free, so the lanes drain while the
  // header loads
  assign seq_ready = ~columns_q | column_ready;
  assign decide = seq_ready & out_ready & ~rst_sync;
  assign take_column = decide & column_ready;
  assign band_finish = take_column & (&column_q);
  assign closing_done = band_finish & band_closing_q;

  // the beat that ends a last band asks for a seam instead of a closing band
  assign seam_follows = band_seam_next_q | (~zero_source & head.seam_next);
  assign open_band = ~band_open_q & fifo_nonempty;

  assign pop = (hdr_fire & ~band_closing_q & head.header) | (take_column & ~zero_source);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      band_open_q <= 1'b0;
      band_frame_first_q <= 1'b0;
      band_frame_last_q <= 1'b0;
      band_seam_q <= 1'b0;
      band_seam_next_q <= 1'b0;
      band_set_q <= 2'd0;
      band_top_set_q <= 2'd0;
      band_closing_q <= 1'b0;
      hdr_beat_q <= '0;
      hdr_row_q <= '0;
      columns_q <= 1'b0;
      column_q <= '0;
      credit_need_q <= 8'd2;
      pad_q <= 1'b0;
      gap_q <= 5'(LANE_GAP);
      pass_seen_q <= 1'b0;
    end else begin
      if (open_band) begin
        band_open_q <= 1'b1;
        band_frame_first_q <= head.frame_first;
        band_frame_last_q <= head.frame_last;
        band_seam_q <= head.seam;
        band_seam_next_q <= 1'b0;
        band_set_q <= head.set;
        band_top_set_q <= head.seam ? band_set_q : head.set;
        band_closing_q <= 1'b0;
      end

      if (hdr_fire) begin
        hdr_beat_q <= hdr_row_last ? 4'd0 : hdr_beat_q + 4'd1;
        hdr_row_q <= hdr_row_q + 2'(hdr_row_last);
      end

      // the pass of this band resets coarse_produced when it starts and the
      // previous pass ended at 128, so any other value is this band's count
      if (open_band) begin
        pass_seen_q <= 1'b0;
      end else if (band_open_q & (coarse_produced != 8'd128)) begin
        pass_seen_q <= 1'b1;
      end

      if (take_column) begin
        columns_q <= 1'b1;
        column_q <= column_next;
        credit_need_q <= credit_need_next;
        gap_q <= '0;
        if (~zero_source & head.last) begin
          pad_q <= 1'b1;
        end
        if (~zero_source & head.seam_next) begin
          band_seam_next_q <= 1'b1;
        end
      end else if (decide & ~gap_done) begin
        gap_q <= gap_q + 5'd1;
      end

      if (band_finish) begin
        columns_q <= 1'b0;
        pad_q <= 1'b0;
        if (band_frame_last_q & ~band_closing_q & ~seam_follows) begin
          band_frame_first_q <= 1'b0;
          band_frame_last_q <= 1'b0;
          band_seam_q <= 1'b0;
          band_top_set_q <= band_set_q;
          band_closing_q <= 1'b1;
          hdr_beat_q <= '0;
          hdr_row_q <= '0;
          pass_seen_q <= 1'b0;
        end else begin
          band_open_q <= 1'b0;
          band_closing_q <= 1'b0;
          hdr_beat_q <= '0;
          hdr_row_q <= '0;
        end
      end
    end
  end

  // slot pipeline to lane 0

  // the advance reaches lane 0 two cycles after the decision, so each
  // decided slot waits in two stages
  tag_t               slot_tag;
  logic [8*LANES-1:0] slot_density;
  tag_t               stage1_tag_q;
  logic [8*LANES-1:0] stage1_density_q;
  tag_t               stage2_tag_q;
  logic [8*LANES-1:0] stage2_density_q;
  logic               stage1_seam_q;
  logic               stage2_seam_q;
  logic [1:0]         stage1_top_set_q;
  logic [1:0]         stage2_top_set_q;
  logic               decided_q;
  logic               stage1_clk;
  logic               stage2_clk;
  logic               lane_clk;

  assign slot_tag.valid = take_column;
  assign slot_tag.column = column_q;
  assign slot_tag.set = band_set_q;
  assign slot_tag.first = band_frame_first_q;
  assign slot_tag.closing = band_closing_q;
  assign slot_density = zero_source ? '0 : head.data;

  always_ff @(posedge clk) begin
    decided_q <= rst_sync | decide;
  end

  cg_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (decide | rst_sync),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  cg_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (decided_q | rst_sync),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  cg_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (adv_in),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst_sync) begin
      stage1_tag_q <= '0;
      stage1_seam_q <= 1'b0;
      stage1_top_set_q <= 2'd0;
    end else begin
      stage1_tag_q <= slot_tag;
      stage1_seam_q <= band_seam_q;
      stage1_top_set_q <= band_top_set_q;
    end
    stage1_density_q <= slot_density;
  end

  always_ff @(posedge stage2_clk) begin
    if (rst_sync) begin
      stage2_tag_q <= '0;
      stage2_seam_q <= 1'b0;
      stage2_top_set_q <= 2'd0;
    end else begin
      stage2_tag_q <= stage1_tag_q;
      stage2_seam_q <= stage1_seam_q;
      stage2_top_set_q <= stage1_top_set_q;
    end
    stage2_density_q <= stage1_density_q;
  end

  // lane skew

  tag_t               lane_tag_q [LANES];
  tag_t               lane_tag_mid_q [1:LANES-1];
  logic               lane0_seam_q;
  logic [1:0]         lane0_set_q;
  logic [8*LANES-1:0] lane0_density_q;

  always_ff @(posedge lane_clk) begin
    if (rst_sync) begin
      lane_tag_q <= '{default: '0};
      lane_tag_mid_q <= '{default: '0};
      lane0_seam_q <= 1'b0;
      lane0_set_q <= 2'd0;
    end else begin
      lane_tag_q[0] <= stage2_tag_q;
      lane0_seam_q <= stage2_seam_q;
      lane0_set_q <= stage2_top_set_q;
      for (int r = 1; r < LANES; r++) begin
        lane_tag_mid_q[r] <= lane_tag_q[r-1];
        lane_tag_q[r] <= lane_tag_mid_q[r];
      end
    end
    lane0_density_q <= stage2_density_q;
  end

  assign lane_density[7:0] = lane0_density_q[7:0];

  for (genvar r = 1; r < LANES; r++) begin : g_skew
    logic [7:0] delay_q [2*r];

    always_ff @(posedge lane_clk) begin
      delay_q[0] <= lane0_density_q[8*r +: 8];
      for (int k = 1; k < 2*r; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end

    assign lane_density[8*r +: 8] = delay_q[2*r-1];
  end

  // In a seam band lane 0 carries the closing frame's last row, so it is
  // tagged as a closing lane with the set of the frame's last band, and the
  // other lanes as a first band.
  for (genvar r = 0; r < LANES; r++) begin : g_tag
    assign lane_valid[r] = lane_tag_q[r].valid;
    assign lane_column[10*r +: 10] = lane_tag_q[r].column;
    if (r == 0) begin : g_top
      assign lane_set[2*r +: 2] = lane0_set_q;
      assign lane_first[r] = lane_tag_q[r].first & ~lane0_seam_q;
      assign lane_closing[r] = lane_tag_q[r].closing | lane0_seam_q;
    end else begin : g_inner
      assign lane_set[2*r +: 2] = lane_tag_q[r].set;
      assign lane_first[r] = lane_tag_q[r].first;
      assign lane_closing[r] = lane_tag_q[r].closing;
    end
  end

endmodule
