module regs #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_sync,
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     scan_en,

  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               ahb_htrans,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic [31:0]              ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,
  output logic                     irq,

  input  logic                     band_load,
  input  logic [1:0]               band_set,
  input  logic [15:0]              band_count,
  input  logic                     frame_open,
  input  logic                     pipeline_busy,
  input  logic                     frame_done,
  input  logic                     hdr_short,
  input  logic                     hdr_long,
  input  logic                     last_early,
  input  logic                     last_late,
  input  logic                     frame_err,

  output logic [29:0]              fine_taps_set0,
  output logic [29:0]              fine_taps_set1,
  output logic [29:0]              fine_taps_set2,
  output logic [59:0]              coarse_taps_set0,
  output logic [59:0]              coarse_taps_set1,
  output logic [59:0]              coarse_taps_set2,
  output logic [35:0]              mod_set0,
  output logic [35:0]              mod_set1,
  output logic [35:0]              mod_set2,

  output logic                     gain_req,
  output logic                     gain_write,
  output logic [9:0]               gain_column,
  output logic [$clog2(LANES)-1:0] gain_lane,
  output logic [11:0]              gain_wdata,
  input  logic                     gain_ack,
  input  logic [11:0]              gain_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4250_4543;
  localparam logic [35:0] MOD_RESET = 36'h0000_00400;
  localparam int EVENTS = 6;
  localparam int LANE_BITS = $clog2(LANES);

  // reset copies

  // each side passes its own reset to the other from a register that is
  // stretched long enough for every value in flight to drain, so that the
  // two handshake ends never see each other's state from before a reset
  localparam int COMPUTE_HOLD = 10;

  logic       compute_reset_h;
  logic       fabric_reset_c;
  logic       fabric_reset_h;
  logic       handshake_reset_c;
  logic [2:0] fabric_hold_q;
  logic [3:0] compute_hold_count_q;
  logic       compute_hold_q;

  // hresetn may fall at any time, so its fall enters the fabric side only
  // through a two-flop synchronizer (hresetn_h). its rise comes on an hclk
  // edge and ends the fabric reset at once, so that an access in the first
  // cycle after the release is taken. the pin counts only while
  // release_armed_q is set, from the edge after the synchronized copy fell
  // until that copy shows the release. the request flag alone also reads the
  // pin (below), so a fall that the copy has not yet shown changes no other
  // fabric register.
  logic hresetn_h;
  logic release_armed_q;
  logic fabric_in_reset_h;

  sync_2ff #(.RESET_VALUE(1'b0)) u_hresetn_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (hresetn),
    .q     (hresetn_h)
  );

  assign fabric_in_reset_h = ~hresetn_h & ~(hresetn & release_armed_q);

  always_ff @(posedge hclk) begin
    release_armed_q <= ~hresetn_h;
  end

  always_ff @(posedge hclk) begin
    if (fabric_in_reset_h) begin
      fabric_hold_q <= '1;
    end else begin
      fabric_hold_q <= {fabric_hold_q[1:0], 1'b0};
    end
  end

  assign fabric_reset_h = fabric_in_reset_h | fabric_hold_q[2];

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      compute_hold_count_q <= 4'(COMPUTE_HOLD);
    end else if (compute_hold_count_q != 4'd0) begin
      compute_hold_count_q <= compute_hold_count_q - 4'd1;
    end
    compute_hold_q <= rst_sync | (compute_hold_count_q != 4'd0);
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_compute_reset_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (compute_hold_q),
    .q     (compute_reset_h)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_fabric_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (fabric_hold_q[2]),
    .q     (fabric_reset_c)
  );

  assign handshake_reset_c = rst_sync | compute_hold_q | fabric_reset_c;

  // handshake synchronizers

  logic request_h_q;
  logic request_c;
  logic ack_c_q;
  logic ack_h;

  // both synchronizers reset to the busy side, so that a stale value seen
  // just after a reset makes the other end wait rather than act
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .reset (handshake_reset_c),
    .d     (request_h_q),
    .q     (request_c)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .reset (fabric_reset_h),
    .d     (ack_c_q),
    .q     (ack_h)
  );

  // interrupt events

  logic [EVENTS-1:0] events_c;
  logic [EVENTS-1:0] event_pending_q;
  logic [EVENTS-1:0] event_toggle_q;
  logic [2:0]        event_hold_q;
  logic [EVENTS-1:0] event_sync_h;
  logic [EVENTS-1:0] event_seen_h_q;

  assign events_c = {frame_err, last_late, last_early, hdr_long, hdr_short, frame_done};

  // the toggles follow the fabric reset only, so that a compute reset never
  // flips one. After a toggle the next one waits eight cycles and collects
  // the events in between, so that hclk sees every change
  always_ff @(posedge clk) begin
    if (fabric_reset_c) begin
      event_pending_q <= '0;
      event_toggle_q <= '0;
      event_hold_q <= '0;
    end else if (event_hold_q != 3'd0) begin
      event_pending_q <= event_pending_q | events_c;
      event_hold_q <= event_hold_q - 3'd1;
    end else begin
      event_pending_q <= '0;
      event_toggle_q <= event_toggle_q ^ (event_pending_q | events_c);
      event_hold_q <= (|(event_pending_q | events_c)) ? 3'd7 : 3'd0;
    end
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_event_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_event_sync (
      .clk   (hclk),
      .reset (fabric_reset_h),
      .d     (event_toggle_q[i]),
      .q     (event_sync_h[i])
    );
  end

  // AHB slave

  typedef enum logic [2:0] {
    IDLE,
    FABRIC_WRITE,
    FABRIC_READ,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND,
    COMPUTE_FREE,
    COMPUTE_WAIT
  } ahb_state_t;

  ahb_state_t  ahb_state_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [13:0] request_address_q;
  logic        request_write_q;
  logic [11:0] request_wdata_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [EVENTS-1:0] irq_status_q;
  logic [EVENTS-1:0] irq_enable_q;
  logic        irq_q;

  logic        err_c_q;
  logic [15:0] rdata_c_q;
  logic        err_h_q;
  logic        answer_okay;

  logic        transfer;
  logic        aligned;
  logic        fabric_hit;
  logic        register_hit;
  logic        compute_hit;
  logic [5:0]  register_index;
  ahb_state_t  address_next;
  logic [31:0] fabric_rdata;
  logic [EVENTS-1:0] irq_clear;
  logic        accepting;
  logic        raise_request;
  logic        raised_q;
  logic        confirmed_q;
  logic        answered_q;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign aligned = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign fabric_hit = (ahb_haddr[15:4] == 12'h000) & (ahb_haddr[3:2] != 2'd3);
  assign register_index = ahb_haddr[7:2];

  always_comb begin
    case (register_index)
      6'd0, 6'd1, 6'd2, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17:
        register_hit = ahb_haddr[15:8] == 8'h01;
      default:
        register_hit = 1'b0;
    endcase
  end

  assign compute_hit = ahb_haddr[15] | register_hit;

  // next state for a new address phase
  always_comb begin
    if (~transfer) begin
      address_next = IDLE;
    end else if (~aligned | ~(fabric_hit | compute_hit)) begin
      address_next = ERROR_FIRST;
    end else if (fabric_hit) begin
      address_next = ahb_hwrite ? FABRIC_WRITE : FABRIC_READ;
    end else if (compute_reset_h) begin
      address_next = ERROR_FIRST;
    end else begin
      address_next = COMPUTE_FREE;
    end
  end

  always_comb begin
    case (address_q[1:0])
      2'd0:    fabric_rdata = ID_VALUE;
      2'd1:    fabric_rdata = 32'(irq_status_q);
      default: fabric_rdata = 32'(irq_enable_q);
    endcase
  end

  // a compute-side access that ends OKAY does so in the cycle in which the
  // synchronized acknowledge is first high: hreadyout rises through a gate
  // from registers of this domain, and hrdata_q and err_h_q hold the
  // response, which they copy in every cycle of the wait. the response and
  // the acknowledge leave the clk end at one edge and arrive within the
  // crossing bound (1 ns), and the synchronized acknowledge rises at least an
  // hclk period (2 ns) after the acknowledge reached the first stage, so the
  // copy taken at the edge at which it rises is the held response
  assign answer_okay = (ahb_state_q == COMPUTE_WAIT) & request_h_q & ack_h & ~err_h_q & ~compute_reset_h;

  assign accepting = (ahb_state_q == IDLE) | (ahb_state_q == FABRIC_WRITE)
                     | (ahb_state_q == RESPOND) | (ahb_state_q == ERROR_SECOND) | answer_okay;

  assign irq_clear = (ahb_state_q == FABRIC_WRITE) & (address_q[1:0] == 2'd1)
                     ? ahb_hwdata[EVENTS-1:0] : '0;

  // an access is raised on the synchronized copy: the request registers load
  // and the state moves on. the request itself rises at the next edge, and
  // only if the pin is still high there (raised_q), or later once the
  // acknowledge of the access before it has fallen (confirmed_q). the request
  // registers may load while that acknowledge is still high only if the access
  // before was answered and no reset came since (answered_q): the clk end then
  // waits for a new request before it reads them again
  assign raise_request = hresetn_h & (ahb_state_q == COMPUTE_FREE) & ~compute_reset_h & (~ack_h | answered_q);

  always_ff @(posedge hclk) begin
    if (fabric_in_reset_h) begin
      ahb_state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      err_h_q <= 1'b0;
      answered_q <= 1'b0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      event_seen_h_q <= '0;
      irq_q <= 1'b0;
    end else begin
      case (ahb_state_q)
        FABRIC_READ: begin
          ahb_state_q <= RESPOND;
          hreadyout_q <= 1'b1;
          hrdata_q <= fabric_rdata;
        end

        ERROR_FIRST: begin
          ahb_state_q <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
        end

        COMPUTE_FREE: begin
          if (compute_reset_h) begin
            ahb_state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (raise_request) begin
            ahb_state_q <= COMPUTE_WAIT;
          end
        end

        // a compute reset ends the wait with ERROR, performed or not, and so
        // does a request that the pin kept from rising, which only a pulse
        // shorter than the minimum leaves without resetting the fabric side
        COMPUTE_WAIT: begin
          if (compute_reset_h | (~raised_q & ~confirmed_q & ~request_h_q)) begin
            ahb_state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (answer_okay) begin
            ahb_state_q <= address_next;
            hreadyout_q <= ~((address_next == FABRIC_READ) | (address_next == ERROR_FIRST)
                             | (address_next == COMPUTE_FREE));
            hresp_q <= address_next == ERROR_FIRST;
          end else if (ack_h & request_h_q) begin
            ahb_state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end
          if (ack_h & request_h_q) begin
            answered_q <= 1'b1;
          end
          hrdata_q <= 32'(rdata_c_q);
          err_h_q <= err_c_q;
        end

        // IDLE, FABRIC_WRITE, RESPOND and ERROR_SECOND end a data phase
        default: begin
          ahb_state_q <= address_next;
          hreadyout_q <= ~((address_next == FABRIC_READ) | (address_next == ERROR_FIRST)
                           | (address_next == COMPUTE_FREE));
          hresp_q <= address_next == ERROR_FIRST;
        end
      endcase

      if ((ahb_state_q == FABRIC_WRITE) & (address_q[1:0] == 2'd2)) begin
        irq_enable_q <= ahb_hwdata[EVENTS-1:0];
      end

      event_seen_h_q <= event_sync_h;
      irq_status_q <= (irq_status_q & ~irq_clear) | (event_sync_h ^ event_seen_h_q);
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // the request rises no sooner than one edge after the access is raised, and
  // only if the pin is high at that edge. the pin then was high at the edge at
  // which the request registers loaded, since its path is shorter than an hclk
  // period, so no access is performed with an address, direction or data that
  // the bus carried after hresetn fell. it rises at that edge if the
  // acknowledge is low, or else at the first edge at which it is. the request
  // falls on the acknowledge, on a compute reset and while the synchronized
  // hresetn is low
  always_ff @(posedge hclk) begin
    raised_q <= raise_request;
  end

  always_ff @(posedge hclk) begin
    if (~hresetn_h | compute_reset_h) begin
      request_h_q <= 1'b0;
      confirmed_q <= 1'b0;
    end else begin
      if ((ahb_state_q == COMPUTE_WAIT) & ~request_h_q & ~ack_h & ((raised_q & hresetn) | confirmed_q)) begin
        request_h_q <= 1'b1;
      end else if ((ahb_state_q == COMPUTE_WAIT) & ack_h) begin
        request_h_q <= 1'b0;
      end
      confirmed_q <= (ahb_state_q == COMPUTE_WAIT) & ~request_h_q & (raised_q ? hresetn : confirmed_q);
    end
  end

  // the access held for the clk side is copied from the address phase only
  // as the access is raised, because a new address phase can follow a reset at
  // once while the clk side may still act on a request from before it
  always_ff @(posedge hclk) begin
    if (accepting & transfer) begin
      address_q <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
    end
    if (raise_request) begin
      request_address_q <= address_q;
      request_write_q <= write_q;
      request_wdata_q <= ahb_hwdata[11:0];
    end
  end

  // the bus sees hreadyout 1, OKAY and no interrupt as soon as the pin is
  // low, as AHB-Lite asks of a slave in reset, although the registers behind
  // them reset only when the synchronized copy arrives
  assign ahb_hreadyout = hreadyout_q | answer_okay | ~hresetn;
  assign ahb_hresp = hresp_q & hresetn;
  assign ahb_hrdata = hrdata_q;
  assign irq = irq_q & hresetn;

  // compute side of the handshake

  typedef enum logic [1:0] {
    C_IDLE,
    C_GAIN,
    C_DONE
  } compute_state_t;

  compute_state_t   compute_state_q;
  logic [29:0]      fine_pending_q;
  logic [59:0]      coarse_pending_q;
  logic [35:0]      mod_pending_q;
  logic             commit_q;
  logic             perform;
  logic             access_gain;
  logic             register_write;
  logic [15:0]      register_rdata;

  assign perform = (compute_state_q == C_IDLE) & request_c & ~handshake_reset_c;
  assign access_gain = request_address_q[13];
  assign register_write = perform & ~access_gain & request_write_q;

  always_comb begin
    case (request_address_q[5:0])
      6'd0:    register_rdata = 16'(fine_pending_q[9:0]);
      6'd1:    register_rdata = 16'(fine_pending_q[19:10]);
      6'd2:    register_rdata = 16'(fine_pending_q[29:20]);
      6'd4:    register_rdata = 16'(coarse_pending_q[9:0]);
      6'd5:    register_rdata = 16'(coarse_pending_q[19:10]);
      6'd6:    register_rdata = 16'(coarse_pending_q[29:20]);
      6'd7:    register_rdata = 16'(coarse_pending_q[39:30]);
      6'd8:    register_rdata = 16'(coarse_pending_q[49:40]);
      6'd9:    register_rdata = 16'(coarse_pending_q[59:50]);
      6'd12:   register_rdata = 16'(mod_pending_q[11:0]);
      6'd13:   register_rdata = 16'(mod_pending_q[23:12]);
      6'd14:   register_rdata = 16'(mod_pending_q[35:24]);
      6'd15:   register_rdata = 16'(commit_q);
      6'd16:   register_rdata = band_count;
      default: register_rdata = {14'd0, pipeline_busy, frame_open};
    endcase
  end

  // while either reset or its hold is active the clk end performs nothing
  // and holds the acknowledge, answering ERROR to a request that spans the
  // reset. it then waits for the request to drop, so no access is replayed
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      compute_state_q <= C_DONE;
      ack_c_q <= 1'b1;
      if (~ack_c_q) begin
        err_c_q <= 1'b1;
      end
    end else begin
      case (compute_state_q)
        C_IDLE: begin
          if (handshake_reset_c) begin
            compute_state_q <= C_DONE;
            ack_c_q <= 1'b1;
            err_c_q <= 1'b1;
          end else if (request_c) begin
            if (access_gain) begin
              compute_state_q <= C_GAIN;
            end else begin
              compute_state_q <= C_DONE;
              ack_c_q <= 1'b1;
              err_c_q <= 1'b0;
            end
          end
        end

        // a fabric reset abandons the requester, but the gain access that
        // has started is finished
        C_GAIN: begin
          if (gain_ack) begin
            compute_state_q <= C_DONE;
            if (~ack_c_q) begin
              ack_c_q <= 1'b1;
              err_c_q <= handshake_reset_c;
            end
          end else if (handshake_reset_c & ~ack_c_q) begin
            ack_c_q <= 1'b1;
            err_c_q <= 1'b1;
          end
        end

        default: begin
          if (~handshake_reset_c & ~request_c) begin
            compute_state_q <= C_IDLE;
            ack_c_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (perform & ~access_gain) begin
      rdata_c_q <= register_rdata;
    end else if (gain_req & gain_ack & ~ack_c_q) begin
      rdata_c_q <= 16'(gain_rdata);
    end
  end

  // gain access
  always_ff @(posedge clk) begin
    if (perform & access_gain) begin
      gain_write <= request_write_q;
      gain_column <= request_address_q[LANE_BITS +: 10];
      gain_lane <= request_address_q[LANE_BITS-1:0];
      gain_wdata <= request_wdata_q;
    end
  end

  assign gain_req = compute_state_q == C_GAIN;

  // pending copies
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      fine_pending_q <= '0;
      coarse_pending_q <= '0;
      mod_pending_q <= MOD_RESET;
    end else if (register_write) begin
      case (request_address_q[5:0])
        6'd0:    fine_pending_q[9:0] <= request_wdata_q[9:0];
        6'd1:    fine_pending_q[19:10] <= request_wdata_q[9:0];
        6'd2:    fine_pending_q[29:20] <= request_wdata_q[9:0];
        6'd4:    coarse_pending_q[9:0] <= request_wdata_q[9:0];
        6'd5:    coarse_pending_q[19:10] <= request_wdata_q[9:0];
        6'd6:    coarse_pending_q[29:20] <= request_wdata_q[9:0];
        6'd7:    coarse_pending_q[39:30] <= request_wdata_q[9:0];
        6'd8:    coarse_pending_q[49:40] <= request_wdata_q[9:0];
        6'd9:    coarse_pending_q[59:50] <= request_wdata_q[9:0];
        6'd12:   mod_pending_q[11:0] <= request_wdata_q;
        6'd13:   mod_pending_q[23:12] <= request_wdata_q;
        6'd14:   mod_pending_q[35:24] <= request_wdata_q;
        default: ;
      endcase
    end
  end

  // a commit written in the cycle of a band start is kept for the next band.
  // a closing band loads no set, so its start leaves the commit waiting
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      commit_q <= 1'b0;
    end else if (register_write & (request_address_q[5:0] == 6'd15) & request_wdata_q[0]) begin
      commit_q <= 1'b1;
    end else if (band_load) begin
      commit_q <= 1'b0;
    end
  end

  // active sets

  // Bands other than closing bands take sets 0, 1, 2 in turn, so the band
  // before a start always used the set below it. The start loads its set
  // with the committed kernel, or else with a copy of that set.
  logic set0_clk;
  logic set1_clk;
  logic set2_clk;

  cg_clock_gate u_set0_gate (
    .clk         (clk),
    .enable      (rst_sync | (band_load & (band_set == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  cg_clock_gate u_set1_gate (
    .clk         (clk),
    .enable      (rst_sync | (band_load & (band_set == 2'd1))),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  cg_clock_gate u_set2_gate (
    .clk         (clk),
    .enable      (rst_sync | (band_load & (band_set == 2'd2))),
    .test_enable (scan_en),
    .gated_clk   (set2_clk)
  );

  always_ff @(posedge set0_clk) begin
    if (rst_sync) begin
      fine_taps_set0 <= '0;
      coarse_taps_set0 <= '0;
      mod_set0 <= MOD_RESET;
    end else if (commit_q) begin
      fine_taps_set0 <= fine_pending_q;
      coarse_taps_set0 <= coarse_pending_q;
      mod_set0 <= mod_pending_q;
    end else begin
      fine_taps_set0 <= fine_taps_set2;
      coarse_taps_set0 <= coarse_taps_set2;
      mod_set0 <= mod_set2;
    end
  end

  always_ff @(posedge set1_clk) begin
    if (rst_sync) begin
      fine_taps_set1 <= '0;
      coarse_taps_set1 <= '0;
      mod_set1 <= MOD_RESET;
    end else if (commit_q) begin
      fine_taps_set1 <= fine_pending_q;
      coarse_taps_set1 <= coarse_pending_q;
      mod_set1 <= mod_pending_q;
    end else begin
      fine_taps_set1 <= fine_taps_set0;
      coarse_taps_set1 <= coarse_taps_set0;
      mod_set1 <= mod_set0;
    end
  end

  always_ff @(posedge set2_clk) begin
    if (rst_sync) begin
      fine_taps_set2 <= '0;
      coarse_taps_set2 <= '0;
      mod_set2 <= MOD_RESET;
    end else if (commit_q) begin
      fine_taps_set2 <= fine_pending_q;
      coarse_taps_set2 <= coarse_pending_q;
      mod_set2 <= mod_pending_q;
    end else begin
      fine_taps_set2 <= fine_taps_set1;
      coarse_taps_set2 <= coarse_taps_set1;
      mod_set2 <= mod_set1;
    end
  end

endmodule
