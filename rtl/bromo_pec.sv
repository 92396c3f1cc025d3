module bromo_pec #(
  // only 8 is supported: the coarse unit takes one coarse row and forms
  // one result a band, and lane r blends with weight r/8, which holds only
  // while a band spans exactly one coarse row of eight
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,

  input  logic [8*LANES-1:0]  s_axis_tdata,
  input  logic [2:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  output logic [4*LANES-1:0]  m_axis_tdata,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,

  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                irq,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]          scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // the chains are stitched in layout
  assign scan_out = '0;

  // compute reset
  logic rst_synced;
  logic rst_synced_q;
  logic rst_sync;

  sync_2ff #(.RESET_VALUE(1'b1)) u_rst_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (~rst_n),
    .q     (rst_synced)
  );

  // the reset is stretched to two cycles at least, because the gated units
  // see it only from its second cycle, once the advance copies have opened
  // their clock gates. a short pulse on rst_n then resets all or nothing
  always_ff @(posedge clk) begin
    rst_synced_q <= rst_synced;
  end

  assign rst_sync = rst_synced | rst_synced_q;

  // global advance
  logic adv_in;
  logic adv_fine;
  logic adv_coarse;
  logic adv_scale;
  logic adv_requant;
  logic seq_ready;
  logic out_ready;
  logic band_done;

  // lanes into the fine convolver
  logic [LANES-1:0]       lane_valid;
  logic [8*LANES-1:0]     lane_density;
  logic [10*LANES-1:0]    lane_column;
  logic [2*LANES-1:0]     lane_set;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_closing;

  // header rows
  logic                   hdr_valid;
  logic [8*LANES-1:0]     hdr_data;
  logic [3:0]             hdr_beat;
  logic                   hdr_row_last;
  logic                   hdr_hold;
  logic                   hdr_load;
  logic                   hdr_dual;
  logic                   hdr_last;
  logic [1:0]             hdr_set;
  logic                   hdr_ready;
  logic [7:0]             coarse_produced;

  // fine convolver to interpolator
  logic [LANES-1:0]       fine_valid;
  logic [10*LANES-1:0]    fine_column;
  logic [2*LANES-1:0]     fine_set;
  logic [LANES-1:0]       fine_first;
  logic [LANES-1:0]       fine_closing;
  logic [22*LANES-1:0]    fine_sum;
  logic [8*LANES-1:0]     fine_density;

  // interpolator to dose scaler
  logic [LANES-1:0]       interp_valid;
  logic [10*LANES-1:0]    interp_column;
  logic [2*LANES-1:0]     interp_set;
  logic [LANES-1:0]       interp_first;
  logic [LANES-1:0]       interp_closing;
  logic [22*LANES-1:0]    interp_fine_sum;
  logic [8*LANES-1:0]     interp_density;
  logic [23*LANES-1:0]    interp_coarse_sum;

  // dose scaler to requantizer
  logic [LANES-1:0]       dose_valid;
  logic [10*LANES-1:0]    dose_column;
  logic [LANES-1:0]       dose_first;
  logic [LANES-1:0]       dose_closing;
  logic [12*LANES-1:0]    dose;

  // requantizer to output
  logic [LANES-1:0]       out_valid;
  logic [4*LANES-1:0]     out_level;
  logic [10*LANES-1:0]    out_column;
  logic [LANES-1:0]       out_closing;

  // registers
  logic                   band_start;
  logic                   band_load;
  logic [1:0]             band_set;
  logic [15:0]            band_count;
  logic                   frame_open;
  logic                   pipeline_busy;
  logic                   frame_done;
  logic                   hdr_short;
  logic                   hdr_long;
  logic                   last_early;
  logic                   last_late;
  logic                   frame_err;
  logic [29:0]            fine_taps_set0;
  logic [29:0]            fine_taps_set1;
  logic [29:0]            fine_taps_set2;
  logic [59:0]            coarse_taps_set0;
  logic [59:0]            coarse_taps_set1;
  logic [59:0]            coarse_taps_set2;
  logic [35:0]            mod_set0;
  logic [35:0]            mod_set1;
  logic [35:0]            mod_set2;
  logic                   gain_req;
  logic                   gain_write;
  logic [9:0]             gain_column;
  logic [LANE_BITS-1:0]   gain_lane;
  logic [11:0]            gain_wdata;
  logic                   gain_ack;
  logic [11:0]            gain_rdata;

  stream_in #(.LANES(LANES)) u_stream_in (
    .clk             (clk),
    .rst_sync        (rst_sync),
    .scan_en         (scan_en),
    .adv_in          (adv_in),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .seq_ready       (seq_ready),
    .out_ready       (out_ready),
    .band_done       (band_done),
    .lane_valid      (lane_valid),
    .lane_density    (lane_density),
    .lane_column     (lane_column),
    .lane_set        (lane_set),
    .lane_first      (lane_first),
    .lane_closing    (lane_closing),
    .hdr_valid       (hdr_valid),
    .hdr_data        (hdr_data),
    .hdr_beat        (hdr_beat),
    .hdr_row_last    (hdr_row_last),
    .hdr_hold        (hdr_hold),
    .hdr_load        (hdr_load),
    .hdr_dual        (hdr_dual),
    .hdr_last        (hdr_last),
    .hdr_set         (hdr_set),
    .hdr_ready       (hdr_ready),
    .coarse_produced (coarse_produced),
    .band_start      (band_start),
    .band_load       (band_load),
    .band_set        (band_set),
    .band_count      (band_count),
    .frame_open      (frame_open),
    .hdr_short       (hdr_short),
    .hdr_long        (hdr_long),
    .last_early      (last_early),
    .last_late       (last_late),
    .frame_err       (frame_err)
  );

  fine_convolver #(.LANES(LANES)) u_fine (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .adv_fine       (adv_fine),
    .lane_valid     (lane_valid),
    .lane_density   (lane_density),
    .lane_column    (lane_column),
    .lane_set       (lane_set),
    .lane_first     (lane_first),
    .lane_closing   (lane_closing),
    .fine_taps_set0 (fine_taps_set0),
    .fine_taps_set1 (fine_taps_set1),
    .fine_taps_set2 (fine_taps_set2),
    .fine_valid     (fine_valid),
    .fine_column    (fine_column),
    .fine_set       (fine_set),
    .fine_first     (fine_first),
    .fine_closing   (fine_closing),
    .fine_sum       (fine_sum),
    .fine_density   (fine_density)
  );

  coarse_convolver #(.LANES(LANES)) u_coarse (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .adv_coarse        (adv_coarse),
    .hdr_valid         (hdr_valid),
    .hdr_data          (hdr_data),
    .hdr_beat          (hdr_beat),
    .hdr_row_last      (hdr_row_last),
    .hdr_hold          (hdr_hold),
    .hdr_load          (hdr_load),
    .hdr_dual          (hdr_dual),
    .hdr_last          (hdr_last),
    .hdr_set           (hdr_set),
    .hdr_ready         (hdr_ready),
    .coarse_produced   (coarse_produced),
    .coarse_taps_set0  (coarse_taps_set0),
    .coarse_taps_set1  (coarse_taps_set1),
    .coarse_taps_set2  (coarse_taps_set2),
    .fine_valid        (fine_valid),
    .fine_column       (fine_column),
    .fine_set          (fine_set),
    .fine_first        (fine_first),
    .fine_closing      (fine_closing),
    .fine_sum          (fine_sum),
    .fine_density      (fine_density),
    .interp_valid      (interp_valid),
    .interp_column     (interp_column),
    .interp_set        (interp_set),
    .interp_first      (interp_first),
    .interp_closing    (interp_closing),
    .interp_fine_sum   (interp_fine_sum),
    .interp_density    (interp_density),
    .interp_coarse_sum (interp_coarse_sum)
  );

  dose_scaler #(.LANES(LANES)) u_scale (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .adv_scale         (adv_scale),
    .interp_valid      (interp_valid),
    .interp_column     (interp_column),
    .interp_set        (interp_set),
    .interp_first      (interp_first),
    .interp_closing    (interp_closing),
    .interp_fine_sum   (interp_fine_sum),
    .interp_density    (interp_density),
    .interp_coarse_sum (interp_coarse_sum),
    .mod_set0          (mod_set0),
    .mod_set1          (mod_set1),
    .mod_set2          (mod_set2),
    .gain_req          (gain_req),
    .gain_write        (gain_write),
    .gain_column       (gain_column),
    .gain_lane         (gain_lane),
    .gain_wdata        (gain_wdata),
    .gain_ack          (gain_ack),
    .gain_rdata        (gain_rdata),
    .dose_valid        (dose_valid),
    .dose_column       (dose_column),
    .dose_first        (dose_first),
    .dose_closing      (dose_closing),
    .dose              (dose)
  );

  requantizer #(.LANES(LANES)) u_requant (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .scan_en      (scan_en),
    .adv_requant  (adv_requant),
    .dose_valid   (dose_valid),
    .dose         (dose),
    .dose_column  (dose_column),
    .dose_first   (dose_first),
    .dose_closing (dose_closing),
    .out_valid    (out_valid),
    .out_level    (out_level),
    .out_column   (out_column),
    .out_closing  (out_closing)
  );

  stream_out #(.LANES(LANES)) u_stream_out (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .scan_en       (scan_en),
    .seq_ready     (seq_ready),
    .out_ready     (out_ready),
    .adv_in        (adv_in),
    .adv_fine      (adv_fine),
    .adv_coarse    (adv_coarse),
    .adv_scale     (adv_scale),
    .adv_requant   (adv_requant),
    .out_valid     (out_valid),
    .out_level     (out_level),
    .out_column    (out_column),
    .out_closing   (out_closing),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .band_start    (band_start),
    .band_done     (band_done),
    .frame_done    (frame_done),
    .pipeline_busy (pipeline_busy)
  );

  regs #(.LANES(LANES)) u_regs (
    .clk              (clk),
    .rst_sync         (rst_sync),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .band_load        (band_load),
    .band_set         (band_set),
    .band_count       (band_count),
    .frame_open       (frame_open),
    .pipeline_busy    (pipeline_busy),
    .frame_done       (frame_done),
    .hdr_short        (hdr_short),
    .hdr_long         (hdr_long),
    .last_early       (last_early),
    .last_late        (last_late),
    .frame_err        (frame_err),
    .fine_taps_set0   (fine_taps_set0),
    .fine_taps_set1   (fine_taps_set1),
    .fine_taps_set2   (fine_taps_set2),
    .coarse_taps_set0 (coarse_taps_set0),
    .coarse_taps_set1 (coarse_taps_set1),
    .coarse_taps_set2 (coarse_taps_set2),
    .mod_set0         (mod_set0),
    .mod_set1         (mod_set1),
    .mod_set2         (mod_set2),
    .gain_req         (gain_req),
    .gain_write       (gain_write),
    .gain_column      (gain_column),
    .gain_lane        (gain_lane),
    .gain_wdata       (gain_wdata),
    .gain_ack         (gain_ack),
    .gain_rdata       (gain_rdata)
  );

endmodule
