`timescale 1ns / 100fs

module reset_window_tb;

  localparam real HCLK_NS = 2.0;
  localparam real PHASE_STEP_NS = 0.09;
  localparam real DRIVE_NS = 0.1;
  localparam int WAIT_LIMIT = 40;
  localparam logic [15:0] TAP_ADDRESS = 16'h0104;
  localparam logic [31:0] TAP_MASK = 32'h3ff;

  // run settings
  real clk_ns;
  real refused_under_ns;
  real performed_from_ns;
  real horizon_ns;
  int path_limit_ps;
  int shard;
  int shards;
  int random_episodes;
  int unsigned seed;
  int unsigned random_state;
  int trace_episode;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(below(1000000)) / 1000000.0;
  endfunction

  // clocks and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_rise_ns = 0.0;
  real hclk_stretch_ns = 0.0;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  bromo_pec dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(posedge clk) clk_rise_ns = $realtime;

  // episodes
  typedef enum int {LATE_RANDOM = 0, LATE_ALWAYS = 1, LATE_NEVER = 2} late_t;

  typedef struct {
    int    number;
    real   rise_phase_ns;
    real   probe_phase_ns;
    real   low_ns;
    int    first_probe;
    int    reset_path_ps;
    int    copy_path_ps;
    late_t reset_late;
    late_t copy_late;
  } episode_t;

  // short pulses put the first starts after the fall close to the rise, and long ones let the two-cycle
  // ERROR responses run on through it
  real low_choices[4];

  // a refused access takes two cycles, so an episode probes every other hclk edge and the probe phase runs
  // over two hclk periods. a sweep point is numbered across the run and simulated by the shard that owns
  // its number
  function automatic episode_t sweep_point(int number, int corner, int rise_step, int rise_steps, int probe_step,
                                           int probe_steps);
    episode_t point;
    point.number = number;
    point.rise_phase_ns = (real'(rise_step) + 0.25) * clk_ns / real'(rise_steps);
    point.probe_phase_ns = (real'(probe_step) + 0.5) * 2.0 * HCLK_NS / real'(probe_steps);
    point.low_ns = low_choices[below(4)];
    point.first_probe = 0;
    point.reset_path_ps = corner[0] ? path_limit_ps : 0;
    point.copy_path_ps = corner[1] ? path_limit_ps : 0;
    point.reset_late = corner[2] ? LATE_ALWAYS : LATE_NEVER;
    point.copy_late = corner[3] ? LATE_ALWAYS : LATE_NEVER;
    return point;
  endfunction

  function automatic episode_t random_point(int number);
    episode_t point;
    point.number = number;
    point.rise_phase_ns = uniform(0.0, clk_ns);
    point.probe_phase_ns = uniform(0.0, 2.0 * HCLK_NS);
    point.low_ns = uniform(3.0 * clk_ns, 12.0);
    point.first_probe = below(3) == 0 ? 1 + below(16) : 0;
    point.reset_path_ps = below(path_limit_ps + 1);
    point.copy_path_ps = below(path_limit_ps + 1);
    point.reset_late = below(4) == 0 ? late_t'(1 + below(2)) : LATE_RANDOM;
    point.copy_late = below(4) == 0 ? late_t'(1 + below(2)) : LATE_RANDOM;
    return point;
  endfunction

  function automatic string late_name(late_t mode);
    case (mode)
      LATE_ALWAYS: return "always late";
      LATE_NEVER: return "never late";
      default: return "late at random";
    endcase
  endfunction

  function automatic string describe(episode_t point);
    return $sformatf("episode %0d: rise %.3f ns after a clk edge, probes %.3f ns after the rise and every 2 hclk, low %.3f ns, rst_n path %0d ps %s, fabric copy path %0d ps %s%s",
                     point.number, point.rise_phase_ns, point.probe_phase_ns, point.low_ns, point.reset_path_ps,
                     late_name(point.reset_late), point.copy_path_ps, late_name(point.copy_late),
                     point.first_probe > 0 ? $sformatf(", probing from probe edge %0d after the rise", point.first_probe) : "");
  endfunction

  // at a corner the request takes the opposite corner to rst_n, so that a request raised just after rst_n
  // falls races the slowest reset. the other synchronizers take random paths and resolve late at random
  task automatic set_synchronizers(episode_t point);
    dut.u_rst_sync.path_ps = point.reset_path_ps;
    dut.u_rst_sync.late_mode = int'(point.reset_late);
    dut.u_regs.u_compute_reset_sync.path_ps = point.copy_path_ps;
    dut.u_regs.u_compute_reset_sync.late_mode = int'(point.copy_late);
    if (point.reset_late == LATE_RANDOM) begin
      dut.u_regs.u_request_sync.path_ps = below(path_limit_ps + 1);
      dut.u_regs.u_request_sync.late_mode = int'(LATE_RANDOM);
    end else begin
      dut.u_regs.u_request_sync.path_ps = path_limit_ps - point.reset_path_ps;
      dut.u_regs.u_request_sync.late_mode = int'(point.reset_late == LATE_ALWAYS ? LATE_NEVER : LATE_ALWAYS);
    end
    dut.u_regs.u_ack_sync.path_ps = below(path_limit_ps + 1);
    dut.u_regs.u_fabric_reset_sync.path_ps = below(path_limit_ps + 1);
  endtask

  // results
  int episodes_run = 0;
  int starts_after_rise = 0;
  int starts_while_low = 0;
  int misses = 0;
  int fall_misses = 0;
  int refused_misses = 0;
  int performed_misses = 0;
  int readback_misses = 0;
  int protocol_misses = 0;
  real last_error_ns = -1.0;
  real first_okay_ns = 1.0e9;
  string last_error_episode = "";
  string first_okay_episode = "";
  real hold_fall_min_ns = 1.0e9;
  real hold_fall_max_ns = -1.0;
  real copy_fall_min_ns = 1.0e9;
  real copy_fall_max_ns = -1.0;

  bit start_seen[int];

  function automatic void miss(string message);
    misses++;
    if (misses <= 10) $display("FAIL %s", message);
  endfunction

  // fall times of the stretched reset and of the fabric's copy in the current episode
  real episode_rise_ns = 0.0;
  real hold_fall_ns = -1.0;
  real copy_fall_ns = -1.0;

  always @(negedge dut.u_regs.compute_hold_q) hold_fall_ns = $realtime;
  always @(negedge dut.u_regs.compute_reset_h) copy_fall_ns = $realtime;

  // accesses
  bit probing = 1'b0;
  bit address_open = 1'b0;
  bit data_open = 1'b0;
  bit data_write = 1'b0;
  real data_start_ns = 0.0;
  logic [31:0] data_value = '0;
  logic [31:0] next_value = 32'h1;
  logic [31:0] okay_value = '0;
  int waits = 0;
  bit okay_seen = 1'b0;
  bit horizon_done = 1'b0;
  bit readback_request = 1'b0;
  bit readback_done = 1'b0;
  logic [31:0] readback_data = '0;
  bit readback_error = 1'b0;
  real probe_anchor_ns = 0.0;
  real probe_from_ns = 0.0;
  episode_t current;

  function automatic bit probe_edge(real edge_ns);
    int index = int'((edge_ns - probe_anchor_ns) / HCLK_NS);
    return index % 2 == 0;
  endfunction

  function automatic void record(real start_ns, bit error);
    real since_ns = start_ns - episode_rise_ns;
    string text;
    text = $sformatf("start %.3f ns after rst_n rose answered %s; %s", since_ns, error ? "ERROR" : "OKAY", describe(current));
    if (trace_episode == current.number) $display("  %s", text);
    if (since_ns < 0.0) begin
      starts_while_low++;
      if (!error) begin
        fall_misses++;
        miss({"while rst_n was low: ", text});
      end
      return;
    end
    starts_after_rise++;
    start_seen[int'(since_ns * 1000.0)] = 1'b1;
    if (error && since_ns > last_error_ns) begin
      last_error_ns = since_ns;
      last_error_episode = describe(current);
    end
    if (!error && since_ns < first_okay_ns) begin
      first_okay_ns = since_ns;
      first_okay_episode = describe(current);
    end
    if (!error && since_ns < refused_under_ns) begin
      refused_misses++;
      miss($sformatf("under %.3f ns: %s", refused_under_ns, text));
    end
    if (error && since_ns >= performed_from_ns) begin
      performed_misses++;
      miss($sformatf("from %.3f ns: %s", performed_from_ns, text));
    end
  endfunction

  // an address is presented only for an edge at which the slave must take it: the bus is idle, or the data
  // phase is in the first cycle of an ERROR response
  always @(posedge hclk) begin : master
    logic ready;
    logic response;
    real now;
    bit sampled;
    bit present;
    bit accepts_next;

    ready = ahb_hreadyout;
    response = ahb_hresp;
    now = $realtime;
    sampled = 1'b0;
    present = 1'b0;

    if (data_open && ready) begin
      if (data_write) begin
        record(data_start_ns, response);
        if (!response) begin
          okay_value = data_value;
          okay_seen = 1'b1;
          if (data_start_ns - episode_rise_ns >= horizon_ns) horizon_done = 1'b1;
        end
      end else begin
        readback_data = ahb_hrdata;
        readback_error = response;
        readback_done = 1'b1;
      end
      data_open = 1'b0;
    end else if (data_open) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        protocol_misses++;
        miss($sformatf("hreadyout low for %0d hclk cycles at %.3f ns; %s", waits, now, describe(current)));
        data_open = 1'b0;
      end
    end

    if (address_open) begin
      if (!ready) begin
        protocol_misses++;
        miss($sformatf("address not taken at %.3f ns; %s", now, describe(current)));
      end
      data_open = 1'b1;
      data_start_ns = now;
      waits = 0;
      address_open = 1'b0;
      sampled = 1'b1;
      if (data_write) ahb_hwdata <= #(DRIVE_NS) data_value;
    end

    accepts_next = (!data_open && !sampled) || (data_open && !ready && response);
    if (accepts_next && probing && !horizon_done && now + HCLK_NS > probe_from_ns && probe_edge(now + HCLK_NS)) begin
      present = 1'b1;
      data_write = 1'b1;
      data_value = next_value;
      next_value = next_value % TAP_MASK + 1;
    end else if (accepts_next && readback_request && !data_open && !sampled) begin
      present = 1'b1;
      data_write = 1'b0;
      readback_request = 1'b0;
    end

    if (present) begin
      address_open = 1'b1;
      ahb_hsel <= #(DRIVE_NS) 1'b1;
      ahb_haddr <= #(DRIVE_NS) TAP_ADDRESS;
      ahb_htrans <= #(DRIVE_NS) 2'b10;
      ahb_hwrite <= #(DRIVE_NS) data_write;
    end else begin
      ahb_hsel <= #(DRIVE_NS) 1'b0;
      ahb_htrans <= #(DRIVE_NS) 2'b00;
      ahb_hwrite <= #(DRIVE_NS) 1'b0;
    end
  end

  // an ERROR response takes exactly two cycles
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (previous_response && !previous_ready && !(ahb_hresp && ahb_hreadyout)) begin
        protocol_misses++;
        miss($sformatf("first ERROR cycle not followed by the second at %.3f ns", $realtime));
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_response && !previous_ready)) begin
        protocol_misses++;
        miss($sformatf("ERROR completes at %.3f ns without its first cycle", $realtime));
      end
    end
    previous_ready = ahb_hreadyout;
    previous_response = ahb_hresp;
  end

  task automatic run_episode(episode_t point);
    real now;
    real rise_ns;
    real fall_ns;
    real stretch_ns;
    int cycles;

    current = point;
    set_synchronizers(point);

    // move hclk so that its probe edges fall at the chosen phase after the rise
    @(posedge hclk);
    #(DRIVE_NS);
    now = $realtime;
    cycles = int'($ceil((now + 8.0 + point.low_ns - clk_rise_ns) / clk_ns));
    rise_ns = clk_rise_ns + real'(cycles) * clk_ns + point.rise_phase_ns;
    fall_ns = rise_ns - point.low_ns;
    probe_anchor_ns = rise_ns + point.probe_phase_ns;
    stretch_ns = probe_anchor_ns - (now - DRIVE_NS + HCLK_NS);
    stretch_ns -= HCLK_NS * $floor(stretch_ns / HCLK_NS);
    hclk_stretch_ns = stretch_ns;
    probe_from_ns = point.first_probe > 0 ? probe_anchor_ns + 2.0 * HCLK_NS * real'(point.first_probe - 1) - 0.01 : fall_ns;

    okay_seen = 1'b0;
    okay_value = '0;
    horizon_done = 1'b0;
    hold_fall_ns = -1.0;
    copy_fall_ns = -1.0;
    episode_rise_ns = rise_ns;
    probing = 1'b1;

    #(fall_ns - $realtime);
    rst_n = 1'b0;
    #(rise_ns - $realtime);
    rst_n = 1'b1;
    episode_rise_ns = $realtime;

    while (!(horizon_done && okay_seen) && $realtime < rise_ns + 200.0) @(posedge hclk);
    probing = 1'b0;
    if (!okay_seen) miss({"no access answered OKAY; ", describe(point)});
    while (address_open || data_open) @(posedge hclk);

    readback_done = 1'b0;
    readback_request = 1'b1;
    while (!readback_done && $realtime < rise_ns + 400.0) @(posedge hclk);
    if (!readback_done || readback_error || (readback_data & TAP_MASK) != okay_value) begin
      readback_misses++;
      miss($sformatf("read-back 0x%03h%s, last OKAY write 0x%03h; %s", readback_data & TAP_MASK,
                     readback_error ? " with ERROR" : "", okay_value, describe(point)));
    end

    if (hold_fall_ns < 0.0 || copy_fall_ns < 0.0) begin
      miss({"compute_hold_q or its fabric copy did not fall; ", describe(point)});
    end else begin
      real hold_ns = hold_fall_ns - episode_rise_ns;
      real copy_ns = copy_fall_ns - episode_rise_ns;
      if (hold_ns < hold_fall_min_ns) hold_fall_min_ns = hold_ns;
      if (hold_ns > hold_fall_max_ns) hold_fall_max_ns = hold_ns;
      if (copy_ns < copy_fall_min_ns) copy_fall_min_ns = copy_ns;
      if (copy_ns > copy_fall_max_ns) copy_fall_max_ns = copy_ns;
      if (trace_episode == point.number) $display("  compute_hold_q fell %.3f ns, its fabric copy %.3f ns after rst_n rose", hold_ns, copy_ns);
    end
    episodes_run++;
    repeat (2) @(posedge hclk);
  endtask

  task automatic report();
    string starts_path;
    $display("clk %.3f ns, hclk %.3f ns, paths up to %0d ps, shard %0d of %0d: %0d episodes, %0d starts after rst_n rose, %0d while it was low",
             clk_ns, HCLK_NS, path_limit_ps, shard, shards, episodes_run, starts_after_rise, starts_while_low);
    $display("compute_hold_q fell %.3f to %.3f ns after rst_n rose, its fabric copy %.3f to %.3f ns", hold_fall_min_ns,
             hold_fall_max_ns, copy_fall_min_ns, copy_fall_max_ns);
    $display("last ERROR start %.3f ns, first OKAY start %.3f ns", last_error_ns, first_okay_ns);
    $display("  last ERROR in %s", last_error_episode);
    $display("  first OKAY in %s", first_okay_episode);
    $display("refused under %.3f ns: %0d misses", refused_under_ns, refused_misses);
    $display("performed from %.3f ns: %0d misses", performed_from_ns, performed_misses);
    $display("refused while rst_n is low: %0d misses", fall_misses);
    $display("read-back and protocol: %0d and %0d misses", readback_misses, protocol_misses);
    if ($value$plusargs("starts=%s", starts_path)) begin
      int file = $fopen(starts_path, "w");
      foreach (start_seen[ps]) $fwrite(file, "%.3f\n", real'(ps) / 1000.0);
      $fclose(file);
    end
    if (misses == 0 && episodes_run > 0) $display("RESET WINDOW PASS");
    else $display("RESET WINDOW FAIL");
  endtask

  initial begin
    int rise_steps;
    int probe_steps;
    int number;
    int move_cycles;
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 1.0;
    if (!$value$plusargs("refused_under_ns=%f", refused_under_ns)) $fatal(1, "no +refused_under_ns");
    if (!$value$plusargs("performed_from_ns=%f", performed_from_ns)) $fatal(1, "no +performed_from_ns");
    if (!$value$plusargs("horizon_ns=%f", horizon_ns)) horizon_ns = performed_from_ns + 2.0 * HCLK_NS;

    // the fault runs move a bound by whole clk cycles
    if ($value$plusargs("move_refused_cycles=%d", move_cycles)) refused_under_ns += real'(move_cycles) * clk_ns;
    if ($value$plusargs("move_performed_cycles=%d", move_cycles)) performed_from_ns += real'(move_cycles) * clk_ns;
    if (!$value$plusargs("path_limit_ps=%d", path_limit_ps)) path_limit_ps = int'(clk_ns * 1000.0);
    if (!$value$plusargs("shard=%d", shard)) shard = 0;
    if (!$value$plusargs("shards=%d", shards)) shards = 1;
    if (!$value$plusargs("random=%d", random_episodes)) random_episodes = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_episode)) trace_episode = -1;
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9) ^ (shard * 32'h85ebca6b);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(next_random());

    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      forever begin
        #(HCLK_NS / 2.0);
        hclk = 1'b1;
        #(HCLK_NS / 2.0);
        hclk = 1'b0;
        if (hclk_stretch_ns > 0.0) begin
          #(hclk_stretch_ns);
          hclk_stretch_ns = 0.0;
        end
      end
    join_none

    // both resets from the start
    #(20.0);
    @(posedge hclk);
    #(DRIVE_NS) hresetn = 1'b1;
    #(10.0);
    rst_n = 1'b1;
    #(60.0);

    low_choices = '{3.0 * clk_ns, 3.0 * clk_ns + 4.0, 16.0, 24.0};

    // every corner of the paths and late resolution over the phase grid, then random points
    rise_steps = int'($ceil(clk_ns / PHASE_STEP_NS));
    probe_steps = int'($ceil(2.0 * HCLK_NS / PHASE_STEP_NS));
    number = 0;
    for (int corner = 0; corner < 16; corner++) begin
      for (int rise_step = 0; rise_step < rise_steps; rise_step++) begin
        for (int probe_step = 0; probe_step < probe_steps; probe_step++) begin
          if (number % shards == shard) run_episode(sweep_point(number, corner, rise_step, rise_steps, probe_step, probe_steps));
          number++;
        end
      end
    end
    for (int i = 0; i < random_episodes; i++) begin
      episode_t point;
      point = random_point(number);
      if (number % shards == shard) run_episode(point);
      number++;
    end
    report();
    $finish;
  end

endmodule
