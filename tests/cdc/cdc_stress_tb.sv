`timescale 1ns / 1ps

// the register block's copy of the access that the compute side performs
`ifndef PERFORMED_ADDRESS
`define PERFORMED_ADDRESS request_address_q
`endif
`ifndef PERFORMED_WRITE
`define PERFORMED_WRITE request_write_q
`endif
`ifndef PERFORMED_WDATA
`define PERFORMED_WDATA request_wdata_q
`endif

module cdc_stress_tb;

  localparam real CLK_NS = 1.0;
  localparam real RST_N_MINIMUM_NS = 3.0 * CLK_NS;
  // a low pulse of this many hclk periods always acts, and a shorter one acts in full or not at all
  localparam int HRESETN_MINIMUM_CYCLES = 5;
  localparam int HRESETN_HIGH_CYCLES = 3;
  // falls placed close before an edge land within this of it, about the spread of the pin's fan-out
  localparam real NEAR_EDGE_NS = 0.06;
  // the bus stays idle this long after a pulse that may or may not act, since such a pulse may reset the
  // fabric side after the rise
  localparam int SETTLE_CYCLES = 24;
  // inputs change this long after the edge, so that no register behind a clock gate races with the bench
  localparam real DRIVE_NS = 0.1;
  localparam int WAIT_LIMIT = 32;
  // the interface's largest wait states of a compute-side register access (Access timing, 1.0 GHz block)
  localparam int REGISTER_WAIT_STATES = 13;
  localparam int STUCK_LIMIT = 2000;
  localparam logic [31:0] ID_VALUE = 32'h42504543;

  // run settings
  int unsigned seed;
  int episodes;
  // a master in reset drives IDLE from the fall of hresetn. +master_lag has it keep its transfer on the
  // bus for 10 to 300 ps after the fall, which the block does not tolerate (a listed miss)
  bit master_lag;
  // a pulse below the minimum in a compute-side write's data phase leaves the write data alone, since
  // the interface's rule holds for pulses of the minimum or longer. +short_data changes it there too,
  // which the block does not tolerate (a listed weakness)
  bit short_data;
  // +worst_handshake gives the request and acknowledge synchronizers the crossing bound's path delay and
  // a first stage that always resolves one edge late, so that register accesses take the derived
  // worst case of the handshake, which the wait-state check then sees
  bit worst_handshake;
  int unsigned random_state;

  // after the synchronizers have drawn their own delays at time 0
  initial begin
    #0.002;
    if ($test$plusargs("worst_handshake")) begin
      dut.u_regs.u_request_sync.path_ps = 1000;
      dut.u_regs.u_request_sync.late_mode = 1;
      dut.u_regs.u_ack_sync.path_ps = 1000;
      dut.u_regs.u_ack_sync.late_mode = 1;
    end
  end
  real hclk_ns;
  real hclk_phase_ns;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(below(1000000)) / 1000000.0;
  endfunction

  // clocks and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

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

  // a single slave on the bus, so hready is its own hreadyout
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

  // register map
  typedef enum int {SIDE_FABRIC, SIDE_COMPUTE, SIDE_GAIN} side_t;

  typedef struct {
    logic [15:0] address;
    string       name;
    logic [31:0] mask;
    logic [31:0] reset_value;
    bit          has_reset;
    bit          writable;
    side_t       side;
  } register_t;

  register_t registers[$];
  int register_at[int];
  int next_value[$];
  int tap_registers[$];
  int gain_registers[$];
  int constant_registers[$];
  int irq_enable_register;

  function automatic void add_register(logic [15:0] address, string name, logic [31:0] mask,
                                       logic [31:0] reset_value, bit has_reset, bit writable, side_t side);
    register_t entry;
    entry.address = address;
    entry.name = name;
    entry.mask = mask;
    entry.reset_value = reset_value;
    entry.has_reset = has_reset;
    entry.writable = writable;
    entry.side = side;
    register_at[int'(address)] = registers.size();
    if (side == SIDE_COMPUTE && writable) tap_registers.push_back(registers.size());
    if (side == SIDE_GAIN) gain_registers.push_back(registers.size());
    if (!writable) constant_registers.push_back(registers.size());
    next_value.push_back(below(int'(mask)));
    registers.push_back(entry);
  endfunction

  function automatic void build_register_map();
    int gain_column[2];
    add_register(16'h0000, "ID", 32'hffff_ffff, ID_VALUE, 1'b1, 1'b0, SIDE_FABRIC);
    add_register(16'h0008, "IRQ_ENABLE", 32'h0000_003f, 32'h0, 1'b1, 1'b1, SIDE_FABRIC);
    irq_enable_register = register_at[8];
    add_register(16'h0100, "FINE_TAP_CENTRE", 32'h3ff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    add_register(16'h0104, "FINE_TAP_EDGE", 32'h3ff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    add_register(16'h0108, "FINE_TAP_CORNER", 32'h3ff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    for (int n = 0; n < 6; n++) begin
      add_register(16'(16'h0110 + 4 * n), $sformatf("COARSE_TAP_%0d", n), 32'h3ff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    end
    add_register(16'h0130, "MOD_BASE", 32'hfff, 32'h400, 1'b1, 1'b1, SIDE_COMPUTE);
    add_register(16'h0134, "MOD_FINE", 32'hfff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    add_register(16'h0138, "MOD_COARSE", 32'hfff, 32'h0, 1'b1, 1'b1, SIDE_COMPUTE);
    add_register(16'h0140, "BAND_COUNT", 32'hffff, 32'h0, 1'b1, 1'b0, SIDE_COMPUTE);
    add_register(16'h0144, "STATUS", 32'h3, 32'h0, 1'b1, 1'b0, SIDE_COMPUTE);

    // all lanes of one column and half the lanes of a column in another bank
    gain_column[0] = below(1024);
    gain_column[1] = (gain_column[0] + 256 * (1 + below(3)) + below(256)) % 1024;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane % 2 == 0) begin
        add_register(16'(16'h8000 + 4 * (8 * gain_column[1] + lane)),
                     $sformatf("GAIN[%0d][%0d]", gain_column[1], lane), 32'hfff, 32'h0, 1'b0, 1'b1, SIDE_GAIN);
      end
      add_register(16'(16'h8000 + 4 * (8 * gain_column[0] + lane)),
                   $sformatf("GAIN[%0d][%0d]", gain_column[0], lane), 32'hfff, 32'h0, 1'b0, 1'b1, SIDE_GAIN);
    end
  endfunction

  // a value that the register has not held for at least a thousand writes, and never its reset value
  function automatic logic [31:0] fresh_value(int index);
    logic [31:0] value;
    do begin
      next_value[index] = next_value[index] % int'(registers[index].mask) + 1;
      value = 32'(next_value[index]);
    end while (registers[index].has_reset && value == registers[index].reset_value);
    return value;
  endfunction

  // accesses
  typedef enum int {PENDING, OKAY, ERROR, ABORTED, DROPPED} outcome_t;
  typedef enum int {AFTER_NONE, AFTER_RST_N, AFTER_HRESETN} after_t;

  typedef struct {
    int          register_index;
    bit          write;
    logic [31:0] data;
    int          gap;
    after_t      after;
    real         address_ns;
    real         response_ns;
    outcome_t    outcome;
    int          waits;
    int          episode;
    bit          presented_low;
    int          performed;
  } access_t;

  access_t accesses[$];
  int request_queue[$];
  int episode_number;

  function automatic int new_access(int index, bit write, int gap);
    access_t entry;
    entry.register_index = index;
    entry.write = write;
    entry.data = 32'h0;
    if (write) entry.data = fresh_value(index);
    if (write && registers[index].side != SIDE_FABRIC) entry.data |= next_random() & ~registers[index].mask;
    entry.gap = gap;
    entry.after = AFTER_NONE;
    entry.address_ns = 0.0;
    entry.response_ns = 0.0;
    entry.outcome = PENDING;
    entry.waits = 0;
    entry.episode = episode_number;
    entry.presented_low = 1'b0;
    entry.performed = 0;
    accesses.push_back(entry);
    return accesses.size() - 1;
  endfunction

  function automatic int random_gap();
    int pick = below(10);
    if (pick < 4) return 0;
    if (pick < 7) return 1 + below(3);
    return 4 + below(16);
  endfunction

  function automatic int random_access(int gap);
    int pick = below(100);
    if (pick < 42) return new_access(tap_registers[below(tap_registers.size())], 1'b1, gap);
    if (pick < 64) return new_access(tap_registers[below(tap_registers.size())], 1'b0, gap);
    if (pick < 76) return new_access(gain_registers[below(gain_registers.size())], 1'b1, gap);
    if (pick < 86) return new_access(gain_registers[below(gain_registers.size())], 1'b0, gap);
    if (pick < 91) return new_access(constant_registers[below(constant_registers.size())], 1'b0, gap);
    return new_access(irq_enable_register, chance(50), gap);
  endfunction

  // results
  string property_names[$] = '{"performed_as_issued", "performed_twice", "never_requested", "okay_write_performed",
                                "error_write_no_effect", "read_value", "first_cycle", "wait_bound",
                                "ahb_protocol", "response", "access_timing", "bench"};
  int failures[string];
  int counts[string];
  string episode_scenario[int];

  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void count(string name);
    if (counts.exists(name)) counts[name]++;
    else counts[name] = 1;
  endfunction

  function automatic string describe(int index);
    access_t entry = accesses[index];
    string outcome_name;
    case (entry.outcome)
      OKAY: outcome_name = "OKAY";
      ERROR: outcome_name = "ERROR";
      ABORTED: outcome_name = "aborted by hresetn";
      DROPPED: outcome_name = choose(entry.presented_low, "dropped, address phase still on the bus at the first edge after hresetn fell",
                                     "dropped, address phase in hresetn");
      default: outcome_name = "pending";
    endcase
    return $sformatf("#%0d %s %s 0x%08h, address phase %.3f ns, end %.3f ns, %s%s", index,
                     choose(entry.write, "write", "read"), registers[entry.register_index].name, entry.data,
                     entry.address_ns, entry.response_ns, outcome_name,
                     choose(entry.after == AFTER_RST_N, ", first cycle after rst_n",
                            choose(entry.after == AFTER_HRESETN, ", first cycle after hresetn", "")));
  endfunction

  int failure_episode = -1;

  function automatic void fail(string check, string message);
    int episode = failure_episode >= 0 ? failure_episode : episode_number;
    if (failures.exists(check)) failures[check]++;
    else failures[check] = 1;
    if (failures[check] <= 3) begin
      $display("FAIL %s: episode %0d: %s", check, episode, message);
      if (episode_scenario.exists(episode)) $display("  scenario: %s", episode_scenario[episode]);
    end
  endfunction

  // bus master, bus monitor and hresetn
  int address_slot = -1;
  int data_slot = -1;
  int idle_cycles = 0;
  int low_cycles = 0;
  int longest_wait = 0;
  real latest_error_ns = 0.0;
  real longest_register_ns = 0.0;
  int longest_checked_waits = 0;
  real worst_margin_ns = -1000.0;
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;
  bit previous_in_reset = 1'b1;
  bit previous_data_open = 1'b0;
  bit monitor_armed = 1'b0;

  int hresetn_left = 8;
  int hresetn_command = 0;
  bit hresetn_first_access = 1'b0;
  bit hold_bus = 1'b0;
  bit rst_n_first_request = 1'b0;
  event rst_n_first_driven;
  event hresetn_released;
  int settle_left = 0;
  real compute_data_phase_ns = -1.0;

  typedef struct {
    real fall_ns;
    real rise_ns;
    bit  short_pulse;
  } pulse_t;

  pulse_t compute_pulses[$];
  pulse_t fabric_pulses[$];

  function automatic bit bus_idle();
    return address_slot < 0 && data_slot < 0;
  endfunction

  function automatic void finish_access(int index, outcome_t outcome, real now, logic [31:0] read_data);
    accesses[index].outcome = outcome;
    accesses[index].response_ns = now;
    if (!accesses[index].write && outcome == OKAY) accesses[index].data = read_data;
    if (outcome == OKAY || outcome == ERROR) begin
      if (accesses[index].waits > longest_wait) longest_wait = accesses[index].waits;
    end
  endfunction

  task automatic drive_address(int index);
    ahb_hsel <= #(DRIVE_NS) 1'b1;
    ahb_haddr <= #(DRIVE_NS) registers[accesses[index].register_index].address;
    ahb_htrans <= #(DRIVE_NS) 2'b10;
    ahb_hwrite <= #(DRIVE_NS) accesses[index].write;
    ahb_hsize <= #(DRIVE_NS) 3'd2;
    ahb_hburst <= #(DRIVE_NS) 3'(below(8));
    ahb_hprot <= #(DRIVE_NS) 4'(below(16));
  endtask

  task automatic drive_idle();
    ahb_hsel <= #(DRIVE_NS) 1'(below(2));
    ahb_htrans <= #(DRIVE_NS) 2'b00;
    ahb_hwrite <= #(DRIVE_NS) 1'(below(2));
    ahb_haddr <= #(DRIVE_NS) 16'(next_random());
  endtask

  // response signals as sampled before the edge
  task automatic check_protocol(logic ready, logic response);
    if (!hresetn) begin
      if (!(ready && !response)) begin
        fail("ahb_protocol", $sformatf("hreadyout %b hresp %b at %.3f ns while hresetn is low", ready, response, $realtime));
      end
    end else if (previous_in_reset) begin
      if (!(ready && !response)) begin
        fail("ahb_protocol", $sformatf("hreadyout %b hresp %b in the cycle after an edge with hresetn low", ready, response));
      end
    end else if (!previous_data_open) begin
      if (!(ready && !response)) begin
        fail("ahb_protocol", $sformatf("hreadyout %b hresp %b at %.3f ns with no transfer in its data phase",
                                       ready, response, $realtime));
      end
    end else begin
      if (previous_response && !previous_ready && !(response && ready)) begin
        fail("ahb_protocol", $sformatf("first ERROR cycle not followed by the second at %.3f ns", $realtime));
      end
      if (response && ready && !(previous_response && !previous_ready)) begin
        fail("ahb_protocol", $sformatf("ERROR completes at %.3f ns without its first cycle", $realtime));
      end
    end
  endtask

  always @(posedge hclk) begin : master
    logic ready;
    logic response;
    logic [31:0] read_data;
    real now;
    bit release_edge;
    bit next_high;
    int pick;

    ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    now = $realtime;
    release_edge = 1'b0;
    note_views();

    // after a pulse that may or may not act, the slave may still finish the access that the master abandoned
    if (monitor_armed && settle_left == 0) check_protocol(ready, response);
    if (settle_left > 0) settle_left--;
    monitor_armed = 1'b1;
    previous_ready = ready;
    previous_response = response;
    previous_in_reset = !hresetn;

    // transfers
    if (!hresetn) begin
      if (data_slot >= 0) finish_access(data_slot, ABORTED, now, '0);
      if (address_slot >= 0 && ahb_hsel && ahb_htrans[1]) note_presented_low(address_slot);
      if (address_slot >= 0) finish_access(address_slot, DROPPED, now, '0);
      data_slot = -1;
      address_slot = -1;
      low_cycles = 0;
    end else if (ready) begin
      if (data_slot >= 0) begin
        finish_access(data_slot, response ? ERROR : OKAY, now, read_data);
        data_slot = -1;
      end
      if (address_slot >= 0) begin
        data_slot = address_slot;
        address_slot = -1;
        accesses[data_slot].address_ns = now;
        if (registers[accesses[data_slot].register_index].side != SIDE_FABRIC) begin
          note_issued(data_slot);
          compute_data_phase_ns = now;
        end
        if (accesses[data_slot].write) ahb_hwdata <= #(DRIVE_NS) accesses[data_slot].data;
        else ahb_hwdata <= #(DRIVE_NS) next_random();
      end
      low_cycles = 0;
    end else if (settle_left > 0) begin
      low_cycles = 0;
    end else begin
      if (data_slot >= 0) accesses[data_slot].waits++;
      low_cycles++;
      if (low_cycles == WAIT_LIMIT + 1) begin
        automatic string pending = "";
        if (data_slot >= 0) pending = {", ", describe(data_slot)};
        fail("wait_bound", $sformatf("hreadyout low for more than %0d hclk cycles at %.3f ns%s", WAIT_LIMIT, now, pending));
      end
      if (low_cycles > STUCK_LIMIT) begin
        $display("FAIL wait_bound: hreadyout low for %0d hclk cycles, the run stops", STUCK_LIMIT);
        report();
        $finish;
      end
    end
    previous_data_open = data_slot >= 0;
    if (bus_idle()) idle_cycles++;
    else idle_cycles = 0;

    // hresetn, released and asserted just after an edge
    if (hresetn_left > 0 && !hresetn) begin
      hresetn_left--;
      if (hresetn_left == 0) begin
        hresetn <= #(DRIVE_NS) 1'b1;
        release_edge = 1'b1;
        if (fabric_pulses.size() > 0) fabric_pulses[$].rise_ns = now + DRIVE_NS;
        if (fabric_pulses.size() > 0 && fabric_pulses[$].short_pulse) settle_left = SETTLE_CYCLES;
        ->hresetn_released;
      end
    end else if (hresetn_command > 0 && hresetn) begin
      hresetn <= #(DRIVE_NS) 1'b0;
      hresetn_left = hresetn_command;
      hresetn_command = 0;
      fabric_pulses.push_back('{now + DRIVE_NS, 0.0, 1'b0});
    end
    next_high = release_edge || (hresetn && hresetn_left == 0);

    // next address phase
    pick = -1;
    if (address_slot < 0 && next_high && settle_left == 0) begin
      if (release_edge && hresetn_first_access) begin
        hresetn_first_access = 1'b0;
        pick = random_access(0);
      end else if (rst_n_first_request && bus_idle() && !release_edge) begin
        rst_n_first_request = 1'b0;
        pick = random_access(0);
        accesses[pick].after = AFTER_RST_N;
        ->rst_n_first_driven;
      end else if (!hold_bus && request_queue.size() > 0) begin
        if (accesses[request_queue[0]].gap == 0 || (bus_idle() && idle_cycles > accesses[request_queue[0]].gap)) begin
          pick = request_queue.pop_front();
        end
      end
      if (pick >= 0) begin
        if (release_edge) accesses[pick].after = AFTER_HRESETN;
        address_slot = pick;
        drive_address(pick);
      end
    end
    if (address_slot < 0) drive_idle();
  end

  // accesses that the compute side performs, each against the accesses issued on the bus. the block
  // takes one at a time, so a performed access closes every older one
  int issued[$];
  int issued_open = 0;
  int issued_at[longint];
  int performed_count = 0;
  int presented_low_count = 0;
  int presented_low_writes = 0;

  function automatic longint access_key(logic [13:0] address, logic write, logic [11:0] wdata);
    return longint'({write, write ? wdata : 12'h0, address});
  endfunction

  function automatic string performed_text(logic [13:0] address, logic write, logic [11:0] wdata);
    string name = register_at.exists(int'({address, 2'b00})) ? registers[register_at[int'({address, 2'b00})]].name : "an unmapped address";
    if (write) return $sformatf("write of 0x%03h to %s (0x%04h)", wdata, name, {address, 2'b00});
    return $sformatf("read of %s (0x%04h)", name, {address, 2'b00});
  endfunction

  function automatic void note_issued(int index);
    access_t entry = accesses[index];
    issued.push_back(index);
    if (!entry.presented_low || !entry.write) begin
      issued_at[access_key(registers[entry.register_index].address[15:2], entry.write, entry.data[11:0])] = issued.size() - 1;
    end
  endfunction

  // an address phase still on the bus at the first edge after the fall may be taken, but the master,
  // in reset, never drives its write data
  function automatic void note_presented_low(int index);
    accesses[index].presented_low = 1'b1;
    accesses[index].address_ns = $realtime;
    if (registers[accesses[index].register_index].side == SIDE_FABRIC) return;
    presented_low_count++;
    if (accesses[index].write) presented_low_writes++;
    note_issued(index);
  endfunction

  function automatic void note_perform(logic [13:0] address, logic write, logic [11:0] wdata);
    longint key = access_key(address, write, wdata);
    string recent = "";
    performed_count++;
    for (int i = issued_open; i < issued.size(); i++) begin
      access_t entry = accesses[issued[i]];
      if (entry.presented_low && entry.write) continue;
      if (access_key(registers[entry.register_index].address[15:2], entry.write, entry.data[11:0]) != key) continue;
      accesses[issued[i]].performed++;
      issued_open = i + 1;
      return;
    end
    for (int i = issued.size() - 1; i >= 0 && i >= issued.size() - 3; i--) recent = {recent, "; ", describe(issued[i])};
    for (int i = issued_open; i < issued.size(); i++) begin
      access_t entry = accesses[issued[i]];
      if (entry.presented_low && entry.write && write && registers[entry.register_index].address[15:2] == address) begin
        fail("performed_as_issued", $sformatf("the compute side performed a %s at %.3f ns, the address of #%0d with data that the master never drove%s",
                                              performed_text(address, write, wdata), $realtime, issued[i], recent));
        accesses[issued[i]].performed++;
        issued_open = i + 1;
        return;
      end
    end
    // a replay would be of a recent access, and an older one can share the address and the 12 data bits
    if (issued_at.exists(key) && issued_at[key] >= issued.size() - 64) begin
      fail("performed_twice", $sformatf("the compute side performed a %s at %.3f ns, again or after a later access: %s%s",
                                        performed_text(address, write, wdata), $realtime, describe(issued[issued_at[key]]), recent));
    end else begin
      fail("performed_as_issued", $sformatf("the compute side performed a %s at %.3f ns, which no access issued%s",
                                            performed_text(address, write, wdata), $realtime, recent));
    end
  endfunction

  always @(posedge clk) begin
    if (dut.u_regs.perform === 1'b1) begin
      note_perform(dut.u_regs.`PERFORMED_ADDRESS, dut.u_regs.`PERFORMED_WRITE, dut.u_regs.`PERFORMED_WDATA);
    end
  end

  // the arrival of hresetn at each group of fabric registers, as the register block's copy models it
  int split_edges = 0;
  int used_split_edges = 0;
  bit episode_split = 1'b0;
  bit episode_used_split = 1'b0;

  function automatic void note_views();
    logic [5:0] views = dut.u_regs.hresetn_views;
    logic [5:0] used = dut.u_regs.hresetn_groups_used;
    if (views != '0 && views != '1) begin
      split_edges++;
      episode_split = 1'b1;
    end
    if ((views & used) != '0 && (views & used) != used) begin
      used_split_edges++;
      episode_used_split = 1'b1;
    end
  endfunction

  // resets
  task automatic pulse_hresetn(int start_cycles, int width_cycles, bit first_access);
    repeat (start_cycles) @(negedge hclk);
    while (hresetn_left > 0 || !hresetn) @(negedge hclk);
    hresetn_first_access = first_access;
    hresetn_command = width_cycles;
    @(hresetn_released);
  endtask

  // hresetn falls between two edges, aimed at the end of a compute-side access's first wait cycle, close
  // before an edge, anywhere in the cycle, or in a chosen cycle of a compute-side write's data phase,
  // where the master also changes its write data at the fall, to 0 or to a random value. width 0 gives a pulse below the minimum, 1 the shortest
  // pulse of the minimum or more and 2 a longer one. the master is reset by the pin too and takes its
  // transfer off the bus master_ns after the fall, or after its own drive from the last edge, and a
  // master_ns of 0 keeps it off the edge after the fall
  typedef enum int {FALL_AIMED, FALL_NEAR_EDGE, FALL_ANYWHERE, FALL_WRITE_DATA} fall_t;

  // the cycles of a compute-side write's data phase that a fall is placed in, more than the longest
  // data phase has, so that every cycle of it is drawn
  localparam int WRITE_DATA_CYCLES = 20;

  int between_episodes = 0;
  int between_split = 0;
  int between_used_split = 0;
  int between_placed[fall_t];
  int between_width[3];
  int write_data_in_cycle[WRITE_DATA_CYCLES];
  int write_data_after_phase = 0;
  int write_data_no_write = 0;
  int write_data_zero = 0;
  int write_data_short = 0;

  task automatic fall_hresetn(int start_cycles, fall_t placement, int width, bit first_access, real master_ns);
    real edge_ns;
    real offset_ns;
    real fall_ns;
    real idle_ns;
    real next_edge_ns;
    int edges;
    bit aimed = 1'b0;
    int write_slot = -1;
    int write_cycle = -1;
    bit data_zero = 1'b0;
    bit data_changed = 1'b0;
    real data_ns;

    repeat (start_cycles) @(negedge hclk);
    while (hresetn_left > 0 || !hresetn || hresetn_command > 0 || settle_left > 0) @(negedge hclk);
    if (placement == FALL_AIMED) begin
      for (int cycle = 0; cycle < 64 && !aimed; cycle++) begin
        @(posedge hclk);
        #0.001;
        aimed = compute_data_phase_ns > $realtime - 0.002;
      end
      edge_ns = $realtime - 0.001;
      if (!aimed) placement = FALL_NEAR_EDGE;
    end else if (placement == FALL_WRITE_DATA) begin
      // the first edge of a compute-side write's data phase, then the chosen cycle of it
      for (int cycle = 0; cycle < 400 && write_slot < 0; cycle++) begin
        @(posedge hclk);
        #0.001;
        if (data_slot >= 0 && accesses[data_slot].write && registers[accesses[data_slot].register_index].side != SIDE_FABRIC
            && accesses[data_slot].address_ns > $realtime - 0.002) write_slot = data_slot;
      end
      if (write_slot < 0) begin
        write_data_no_write++;
        placement = FALL_NEAR_EDGE;
      end else begin
        write_cycle = below(WRITE_DATA_CYCLES);
        repeat (write_cycle) begin
          @(posedge hclk);
          #0.001;
        end
      end
      edge_ns = $realtime - 0.001;
    end else begin
      @(posedge hclk);
      edge_ns = $realtime;
    end
    next_edge_ns = edge_ns + hclk_ns;
    if (placement == FALL_ANYWHERE || placement == FALL_WRITE_DATA && chance(50)) offset_ns = uniform(0.001, hclk_ns - 0.001);
    else offset_ns = hclk_ns - uniform(0.001, NEAR_EDGE_NS);

    // the low pulse runs from the fall to DRIVE_NS after its last low edge
    if (width == 0) begin
      edges = (offset_ns > DRIVE_NS && chance(50)) ? 2 : 1;
      while (real'(edges) * hclk_ns + DRIVE_NS - offset_ns >= real'(HRESETN_MINIMUM_CYCLES) * hclk_ns) edges--;
    end else begin
      edges = 1;
      while (real'(edges) * hclk_ns + DRIVE_NS - offset_ns < real'(HRESETN_MINIMUM_CYCLES) * hclk_ns) edges++;
      if (width == 2) edges += 1 + below(27);
    end

    #(edge_ns + offset_ns - $realtime);
    fall_ns = $realtime;
    if (fabric_pulses.size() > 0 && fall_ns - fabric_pulses[$].rise_ns < real'(HRESETN_HIGH_CYCLES) * hclk_ns) begin
      fail("bench", $sformatf("hresetn falls at %.3f ns, %.3f ns after it rose", fall_ns, fall_ns - fabric_pulses[$].rise_ns));
    end
    hresetn = 1'b0;
    hresetn_left = edges;
    hresetn_first_access = first_access && width != 0;
    fabric_pulses.push_back('{fall_ns, 0.0, width == 0});
    between_episodes++;
    if (between_placed.exists(placement)) between_placed[placement]++;
    else between_placed[placement] = 1;
    between_width[width]++;

    if (placement == FALL_WRITE_DATA && width == 0 && !short_data) begin
      write_data_short++;
    end else if (placement == FALL_WRITE_DATA) begin
      if (data_slot == write_slot) write_data_in_cycle[write_cycle]++;
      else write_data_after_phase++;
      data_zero = chance(50);
      if (data_zero) write_data_zero++;
      data_changed = 1'b1;
    end

    idle_ns = fall_ns + master_ns;
    if (idle_ns < edge_ns + DRIVE_NS + 0.001) idle_ns = edge_ns + DRIVE_NS + 0.001;
    if (idle_ns > next_edge_ns - 0.002 && idle_ns < next_edge_ns + 0.002)
      idle_ns = master_ns > 0.0 ? next_edge_ns + 0.002 : next_edge_ns - 0.002;
    episode_scenario[episode_number] = {episode_scenario[episode_number],
      $sformatf("; hresetn falls at %.3f ns, %.3f ns before an edge (%s), low at %0d edges%s, the master idle at %.3f ns",
                fall_ns, next_edge_ns - fall_ns,
                choose(placement == FALL_AIMED, "aimed at a compute access", choose(placement == FALL_NEAR_EDGE, "near an edge",
                       choose(placement == FALL_WRITE_DATA, "in a compute write's data phase", "anywhere"))),
                edges, choose(width == 0, ", below the minimum", ""), idle_ns)};
    if (placement == FALL_WRITE_DATA) episode_scenario[episode_number] = {episode_scenario[episode_number],
      $sformatf(", in cycle %0d of the data phase of #%0d%s, the write data %s at the fall", write_cycle, write_slot,
                choose(data_slot == write_slot, "", " (which had ended)"),
                choose(data_changed, choose(data_zero, "cleared", "randomized"), "kept"))};
    // the master's drive from the last edge lands DRIVE_NS after it, so a change at a fall before then
    // follows that drive
    data_ns = fall_ns;
    if (data_ns < edge_ns + DRIVE_NS + 0.001) data_ns = edge_ns + DRIVE_NS + 0.001;

    fork
      begin
        #0.001;
        if (!hresetn && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && irq === 1'b0)) begin
          fail("ahb_protocol", $sformatf("hreadyout %b hresp %b irq %b 1 ps after hresetn fell", ahb_hreadyout, ahb_hresp, irq));
        end
      end
      begin
        #(idle_ns - fall_ns);
        if (!hresetn) ahb_htrans = 2'b00;
      end
      if (data_changed) begin
        #(data_ns - fall_ns);
        if (!hresetn) ahb_hwdata = data_zero ? 32'h0 : next_random();
      end
    join_none
    @(hresetn_released);
  endtask

  // with a first-cycle access, rst_n rises within the hclk cycle in which that access is presented,
  // so that its address phase is the first hclk edge after the rise
  task automatic pulse_rst_n(real start_ns, real width_ns, bit first_access);
    real fall_ns;
    real rise_ns;
    real offset_ns;
    real delay_ns;
    int cycles;
    bit fall_first;
    fall_first = !first_access || width_ns > 8.0 * hclk_ns;
    #(start_ns);
    if (fall_first) begin
      rst_n = 1'b0;
      fall_ns = $realtime;
      compute_pulses.push_back('{fall_ns, 0.0, 1'b0});
      if (!first_access) begin
        #(width_ns);
        rst_n = 1'b1;
        compute_pulses[$].rise_ns = $realtime;
        return;
      end
      #(width_ns - 8.0 * hclk_ns);
    end
    hold_bus = 1'b1;
    @(negedge hclk);
    while (!bus_idle() || !hresetn || hresetn_left > 0 || hresetn_command > 0 || settle_left > 0) @(negedge hclk);

    // the access goes out after the edge that is cycles edges from here, and rst_n rises offset_ns later
    offset_ns = uniform(0.15, hclk_ns - 0.1);
    rise_ns = $realtime + hclk_ns / 2.0 + offset_ns;
    cycles = 0;
    if (fall_first) begin
      while (rise_ns < fall_ns + width_ns) begin
        rise_ns += hclk_ns;
        cycles++;
      end
    end else begin
      while (rise_ns - width_ns < $realtime + 0.01) begin
        rise_ns += hclk_ns;
        cycles++;
      end
      delay_ns = rise_ns - width_ns - $realtime;
      fork
        begin
          #(delay_ns);
          rst_n = 1'b0;
          compute_pulses.push_back('{$realtime, 0.0, 1'b0});
        end
      join_none
    end
    repeat (cycles) @(negedge hclk);
    rst_n_first_request = 1'b1;
    @(rst_n_first_driven);
    rise_ns = $realtime + offset_ns;
    wait (rst_n == 1'b0);
    if (rise_ns > $realtime) #(rise_ns - $realtime);
    rst_n = 1'b1;
    compute_pulses[$].rise_ns = $realtime;
    hold_bus = 1'b0;
  endtask

  // scoreboard
  typedef enum int {SOURCE_UNKNOWN, SOURCE_RESET, SOURCE_MAYBE_RESET, SOURCE_OKAY, SOURCE_READ, SOURCE_ABORTED, SOURCE_ERROR} source_t;
  typedef enum int {WINDOW_NONE, WINDOW_IN_PROGRESS, WINDOW_ERROR, WINDOW_EITHER} window_t;

  typedef struct {
    logic [31:0] value;
    source_t     source;
    int          access;
  } candidate_t;

  // the window bounds R and P of the interface document (+refused_under_ns,
  // +performed_from_ns), stated for hclk at 2.0 ns. R counts two hclk periods
  // and P three, so both move with this run's hclk, which is within 1% of it
  real ERROR_UNTIL_NS;
  real OKAY_FROM_NS;

  candidate_t allowed[int][$];
  candidate_t before_pulse[int][$];
  int writer_of[longint];
  int last_okay_write[int];
  real performed_ns[int];
  real last_wipe_ns = 0.0;

  // a pulse of hresetn below the minimum in the episode
  bit  fabric_short;
  bit  fabric_short_distinct;
  bit  fabric_short_counted;

  // compute reset of the episode
  bit  reset_seen;
  bit  reset_short;
  real reset_fall_ns;
  real reset_rise_ns;
  bit  acted_seen;
  bit  no_effect_seen;
  string acted_access;
  string no_effect_access;
  real gain_cut_ns;

  function automatic bit has_value(candidate_t list[$], logic [31:0] value);
    foreach (list[i]) if (list[i].source == SOURCE_UNKNOWN || list[i].value == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void set_only(int index, logic [31:0] value, source_t source, int access);
    allowed[index].delete();
    allowed[index].push_back('{value, source, access});
  endfunction

  function automatic void add_candidate(int index, logic [31:0] value, source_t source, int access);
    if (!has_value(allowed[index], value) || source == SOURCE_UNKNOWN) allowed[index].push_back('{value, source, access});
  endfunction

  function automatic string list_values(candidate_t list[$]);
    string text = "";
    foreach (list[i]) begin
      text = {text, choose(i == 0, "", " "), choose(list[i].source == SOURCE_UNKNOWN, "any", $sformatf("0x%0h", list[i].value))};
    end
    return text;
  endfunction

  // accesses in progress when rst_n falls are performed before the reset acts or not at all, and none
  // that starts later is performed before the compute side has left reset
  function automatic window_t reset_window(access_t entry);
    if (!reset_seen || entry.outcome == DROPPED) return WINDOW_NONE;
    if (entry.address_ns < reset_fall_ns) return entry.response_ns > reset_fall_ns ? WINDOW_IN_PROGRESS : WINDOW_NONE;
    if (entry.address_ns - reset_rise_ns < ERROR_UNTIL_NS) return WINDOW_ERROR;
    if (entry.address_ns - reset_rise_ns < OKAY_FROM_NS) return WINDOW_EITHER;
    return WINDOW_NONE;
  endfunction

  function automatic void compute_reset_acts();
    foreach (registers[index]) begin
      if (registers[index].side != SIDE_COMPUTE || !registers[index].writable) continue;
      before_pulse[index] = allowed[index];
      if (reset_short) add_candidate(index, registers[index].reset_value, SOURCE_MAYBE_RESET, -1);
      else set_only(index, registers[index].reset_value, SOURCE_RESET, -1);
    end
    if (!reset_short) last_wipe_ns = reset_fall_ns;
  endfunction

  function automatic void note_short_reset(bit acted, int index);
    if (!reset_short) return;
    if (acted && !acted_seen) begin
      acted_seen = 1'b1;
      acted_access = describe(index);
    end
    if (!acted && !no_effect_seen) begin
      no_effect_seen = 1'b1;
      no_effect_access = describe(index);
    end
  endfunction

  // the first compute-side access after hresetn, if it is a register access, completes within 20 cycles
  // of the releasing edge, or with at most 10 wait states, so 11 cycles after its address phase
  function automatic void check_first_after_hresetn(pulse_t pulse, int first_access);
    real release_ns = pulse.rise_ns - DRIVE_NS;
    int first = -1;
    access_t entry;
    real limit_ns;
    if (pulse.short_pulse) return;

    // the access list is kept in completion order, so the first one is the earliest address phase
    for (int i = first_access; i < accesses.size(); i++) begin
      if (accesses[i].response_ns < release_ns || accesses[i].outcome == DROPPED) continue;
      if (registers[accesses[i].register_index].side == SIDE_FABRIC) continue;
      if (first < 0 || accesses[i].address_ns < accesses[first].address_ns) first = i;
    end
    if (first < 0) return;

    entry = accesses[first];
    if (gain_cut_ns > 0.0 || reset_window(entry) != WINDOW_NONE) return;
    if (registers[entry.register_index].side == SIDE_GAIN) return;
    limit_ns = release_ns + 20.0 * hclk_ns;
    if (entry.address_ns + 11.0 * hclk_ns > limit_ns) limit_ns = entry.address_ns + 11.0 * hclk_ns;
    count("first register access after hresetn: timed");
    if (entry.response_ns - limit_ns > worst_margin_ns) worst_margin_ns = entry.response_ns - limit_ns;
    if (entry.response_ns > limit_ns + 0.01) begin
      fail("wait_bound", $sformatf("first register access after hresetn ends %.1f hclk cycles after the releasing edge at %.3f ns and %.1f after it started: %s",
                                   (entry.response_ns - release_ns) / hclk_ns, release_ns,
                                   (entry.response_ns - entry.address_ns) / hclk_ns, describe(first)));
    end
  endfunction

  // a compute-side register access that ends OKAY with no reset near it has at most the interface's
  // wait states, whatever access it follows. accesses from the fall of a fabric reset in the episode to
  // 40 hclk cycles after its rise, in a compute reset's windows, after a cut gain access or in the first
  // cycle after a reset have their own bounds and are left out
  function automatic void check_register_waits(int first_access, int first_fabric_pulse);
    for (int i = first_access; i < accesses.size(); i++) begin
      access_t entry = accesses[i];
      bit near_fabric_reset = 1'b0;
      if (registers[entry.register_index].side != SIDE_COMPUTE || entry.outcome != OKAY) continue;
      if (entry.after != AFTER_NONE || gain_cut_ns > 0.0 || reset_window(entry) != WINDOW_NONE) continue;
      for (int p = first_fabric_pulse; p < fabric_pulses.size(); p++) begin
        if (entry.response_ns >= fabric_pulses[p].fall_ns
            && (fabric_pulses[p].rise_ns == 0.0 || entry.address_ns < fabric_pulses[p].rise_ns + 40.0 * hclk_ns)) begin
          near_fabric_reset = 1'b1;
        end
      end
      if (near_fabric_reset) continue;
      count("compute-side register access: wait states checked");
      if (entry.waits > longest_checked_waits) longest_checked_waits = entry.waits;
      if (entry.waits > REGISTER_WAIT_STATES) begin
        fail("access_timing", $sformatf("%0d wait states, more than %0d: %s", entry.waits, REGISTER_WAIT_STATES, describe(i)));
      end
    end
  endfunction

  function automatic void check_response(int index);
    access_t entry = accesses[index];
    register_t target = registers[entry.register_index];
    window_t window;
    string check;
    real since_ns;
    check = choose(entry.after == AFTER_NONE, "response", "first_cycle");
    if (entry.outcome == ABORTED || entry.outcome == DROPPED) begin
      if (entry.after == AFTER_HRESETN) fail("first_cycle", {"not answered: ", describe(index)});
      return;
    end
    if (target.side == SIDE_FABRIC) begin
      if (entry.outcome != OKAY) fail(check, {"fabric-side access not OKAY: ", describe(index)});
      if (entry.waits != (entry.write ? 0 : 1)) begin
        fail("access_timing", $sformatf("%0d wait states: %s", entry.waits, describe(index)));
      end
      return;
    end
    window = reset_window(entry);
    since_ns = entry.address_ns - reset_rise_ns;
    if (entry.outcome == ERROR && reset_seen && since_ns > latest_error_ns) latest_error_ns = since_ns;
    case (window)
      WINDOW_NONE: begin
        if (entry.outcome == ERROR) fail(check, {"ERROR outside every compute reset: ", describe(index)});
      end
      WINDOW_IN_PROGRESS: begin
        count(choose(entry.outcome == OKAY, "in progress when rst_n fell: OKAY", "in progress when rst_n fell: ERROR"));
        if (entry.outcome == ERROR) note_short_reset(1'b1, index);
      end
      WINDOW_ERROR: begin
        if (reset_short) note_short_reset(entry.outcome == ERROR, index);
        else if (entry.outcome == OKAY) fail(check, $sformatf("OKAY, started %.3f ns after rst_n rose: %s", since_ns, describe(index)));
        count({choose(reset_short, "started after a pulse below 3 clk fell: ", "started in the ERROR window: "), choose(entry.outcome == OKAY, "OKAY", "ERROR")});
      end
      default: begin
        count({$sformatf("started %.2f to %.2f ns after rst_n rose: ", ERROR_UNTIL_NS, OKAY_FROM_NS), choose(entry.outcome == OKAY, "OKAY", "ERROR")});
      end
    endcase
    if (entry.after == AFTER_RST_N) count(choose(entry.outcome == OKAY, "first cycle after rst_n: OKAY", "first cycle after rst_n: ERROR"));
    if (entry.after == AFTER_HRESETN) count(choose(entry.outcome == OKAY, "first cycle after hresetn: OKAY", "first cycle after hresetn: ERROR"));

    if (window == WINDOW_NONE && target.side == SIDE_COMPUTE && entry.response_ns - entry.address_ns > longest_register_ns) begin
      longest_register_ns = entry.response_ns - entry.address_ns;
    end

  endfunction

  // a read value outside the allowed set is named by where the value came from, once the next access
  // to the register shows whether the register held it or only the read data was stale
  typedef struct {
    string       check;
    string       text;
    int          episode;
    logic [31:0] value;
    candidate_t  options[$];
  } suspect_t;

  suspect_t suspects[int];

  function automatic void conclude_suspect(int index, bit stale, string note);
    if (!suspects.exists(index)) return;
    failure_episode = suspects[index].episode;
    if (stale) fail("read_value", {suspects[index].text, note});
    else fail(suspects[index].check, {suspects[index].text, note});
    suspects.delete(index);
    failure_episode = -1;
  endfunction

  function automatic void explain_read(int index, logic [31:0] value, candidate_t list[$]);
    access_t entry = accesses[index];
    register_t target = registers[entry.register_index];
    longint key = {32'(entry.register_index), value};
    suspect_t suspect;
    suspect.options = list;
    suspect.episode = entry.episode;
    suspect.value = value;
    suspect.text = $sformatf("%s read 0x%0h, allowed %s: %s", target.name, value, list_values(list), describe(index));
    if (target.side == SIDE_FABRIC || !target.writable) begin
      suspect.check = "read_value";
    end else if (target.has_reset && value == target.reset_value) begin
      suspect.check = "okay_write_performed";
      suspect.text = {suspect.text, ", the reset value, although an OKAY write followed the last reset"};
    end else if (!writer_of.exists(key)) begin
      int source = -1;
      for (int i = index - 1; i >= 0 && i >= index - 8; i--) begin
        if (!accesses[i].write && accesses[i].outcome == OKAY && accesses[i].data == entry.data) source = i;
      end
      if (source >= 0) begin
        suspect.check = "read_value";
        suspect.text = {suspect.text, "; the read data of ", describe(source)};
      end else begin
        suspect.check = "never_requested";
        suspect.text = {suspect.text, ", a value never written to it"};
      end
    end else begin
      int writer_index = writer_of[key];
      access_t writer = accesses[writer_index];
      suspect.text = {suspect.text, "; the value came from ", describe(writer_index)};
      if (writer.outcome == DROPPED) suspect.check = "never_requested";
      else if (writer.outcome == ERROR) suspect.check = "error_write_no_effect";
      else if (performed_ns[writer_index] < last_wipe_ns) begin
        suspect.check = "performed_twice";
        suspect.text = {suspect.text, ", from before a compute reset"};
      end else if (writer.outcome == ABORTED) begin
        suspect.check = "read_value";
        suspect.text = {suspect.text, ", an aborted write that a later access had already excluded"};
      end else if (last_okay_write.exists(entry.register_index) && writer_index < last_okay_write[entry.register_index] &&
                   list.size() == 1 && list[0].source == SOURCE_OKAY) begin
        suspect.check = "okay_write_performed";
        suspect.text = {suspect.text, ", older than the last OKAY write"};
      end else suspect.check = "performed_twice";
    end
    suspects[entry.register_index] = suspect;
  endfunction

  // a read fixes the value, so the candidates it excludes were never performed
  function automatic void settle(int index, logic [31:0] value, int access);
    for (int i = 0; i < allowed[index].size(); i++) begin
      candidate_t item = allowed[index][i];
      string name;
      case (item.source)
        SOURCE_ABORTED: name = "write aborted by hresetn";
        SOURCE_ERROR: name = "gain write in progress at rst_n, answered ERROR";
        default: name = "";
      endcase
      if (name != "" && allowed[index].size() > 1) count({name, choose(item.value == value, ": performed", ": not performed")});
      if (item.source == SOURCE_MAYBE_RESET) begin
        if (item.value == value) note_short_reset(1'b1, access);
        else if (has_value(before_pulse[index], value)) note_short_reset(1'b0, access);
      end
    end
    set_only(index, value, SOURCE_READ, -1);
  endfunction

  function automatic void check_data(int index);
    access_t entry = accesses[index];
    int target = entry.register_index;
    register_t register_entry = registers[target];
    logic [31:0] value = entry.data & register_entry.mask;
    if (register_entry.side == SIDE_FABRIC) begin
      if (entry.write && entry.outcome == OKAY && register_entry.writable) set_only(target, value, SOURCE_OKAY, index);
      if (entry.write && entry.outcome == ABORTED && register_entry.writable && fabric_short) add_candidate(target, value, SOURCE_ABORTED, index);
      if (!entry.write && entry.outcome == OKAY) begin
        if (!has_value(allowed[target], entry.data)) begin
          fail("read_value", $sformatf("%s read 0x%08h, allowed %s: %s", register_entry.name, entry.data,
                                       list_values(allowed[target]), describe(index)));
        end
        if (fabric_short && !fabric_short_counted && target == irq_enable_register) begin
          fabric_short_counted = 1'b1;
          count($sformatf("hresetn pulse below %0d hclk: %s", HRESETN_MINIMUM_CYCLES,
                          choose(entry.data != 0, "no effect", choose(fabric_short_distinct, "acted", "not seen"))));
        end
        set_only(target, entry.data, SOURCE_READ, -1);
      end
      return;
    end
    if (entry.write) begin
      if (entry.outcome != DROPPED) conclude_suspect(target, 1'b0, $sformatf("; not read again before write #%0d", index));
      writer_of[{32'(target), value}] = index;
      case (entry.outcome)
        OKAY: begin
          last_okay_write[target] = index;
          set_only(target, value, SOURCE_OKAY, index);
        end
        ERROR: if (register_entry.side == SIDE_GAIN && reset_window(entry) == WINDOW_IN_PROGRESS) add_candidate(target, value, SOURCE_ERROR, index);
        ABORTED: add_candidate(target, value, SOURCE_ABORTED, index);
        default: ;
      endcase
    end else if (entry.outcome == OKAY) begin
      if ((entry.data & ~register_entry.mask) != 0) begin
        fail("read_value", $sformatf("unused bits not 0 in 0x%08h: %s", entry.data, describe(index)));
      end
      if (suspects.exists(target)) begin
        if (value == suspects[target].value) begin
          conclude_suspect(target, 1'b0, $sformatf("; the next read, #%0d, gave it again", index));
        end else if (has_value(suspects[target].options, value)) begin
          conclude_suspect(target, 1'b1, $sformatf("; the next read, #%0d, gave 0x%0h again, so the read data was stale", index, value));
        end else begin
          conclude_suspect(target, 1'b0, $sformatf("; the next read, #%0d, gave 0x%0h", index, value));
        end
      end
      if (!has_value(allowed[target], value)) begin
        explain_read(index, value, allowed[target]);
        add_candidate(target, value, SOURCE_READ, -1);
      end else begin
        settle(target, value, index);
      end
    end
  endfunction

  // episode events in order of effect
  typedef struct {
    real time_ns;
    int  kind;
    int  index;
  } event_t;

  function automatic void score_episode(int first_access, int first_compute_pulse, int first_fabric_pulse);
    event_t events[$];
    string pulses = "";
    int trace_episode;
    for (int i = first_compute_pulse; i < compute_pulses.size(); i++) begin
      pulses = {pulses, $sformatf("; rst_n low %.3f to %.3f ns", compute_pulses[i].fall_ns, compute_pulses[i].rise_ns)};
    end
    for (int i = first_fabric_pulse; i < fabric_pulses.size(); i++) begin
      pulses = {pulses, $sformatf("; hresetn low %.3f to %.3f ns", fabric_pulses[i].fall_ns, fabric_pulses[i].rise_ns)};
    end
    if (episode_scenario.exists(episode_number)) episode_scenario[episode_number] = {episode_scenario[episode_number], pulses};
    if ($value$plusargs("trace=%d", trace_episode) && trace_episode == episode_number) begin
      $display("episode %0d: %s", episode_number, episode_scenario[episode_number]);
      for (int i = first_access; i < accesses.size(); i++) $display("  %s, %0d waits", describe(i), accesses[i].waits);
    end

    reset_seen = 1'b0;
    reset_short = 1'b0;
    fabric_short = 1'b0;
    fabric_short_counted = 1'b0;
    acted_seen = 1'b0;
    no_effect_seen = 1'b0;
    gain_cut_ns = 0.0;
    for (int i = first_compute_pulse; i < compute_pulses.size(); i++) begin
      if (i > first_compute_pulse) fail("bench", "more than one compute reset in an episode");
      reset_seen = 1'b1;
      reset_fall_ns = compute_pulses[i].fall_ns;
      reset_rise_ns = compute_pulses[i].rise_ns;
      reset_short = reset_rise_ns - reset_fall_ns < RST_N_MINIMUM_NS;
    end

    for (int i = first_access; i < accesses.size(); i++) begin
      if (accesses[i].outcome == PENDING) begin
        fail("bench", {"access never placed: ", describe(i)});
        continue;
      end
      performed_ns[i] = reset_window(accesses[i]) == WINDOW_IN_PROGRESS ? reset_fall_ns - 0.001 : accesses[i].response_ns;
      events.push_back('{performed_ns[i], 0, i});
      if (registers[accesses[i].register_index].side == SIDE_GAIN && accesses[i].outcome == ABORTED && gain_cut_ns == 0.0) begin
        gain_cut_ns = accesses[i].response_ns;
      end
      if (accesses[i].after == AFTER_RST_N && accesses[i].outcome != DROPPED && reset_seen) begin
        real lead_ns = accesses[i].address_ns - reset_rise_ns;
        if (lead_ns <= 0.0 || lead_ns > hclk_ns) fail("bench", $sformatf("%.3f ns after rst_n rose: %s", lead_ns, describe(i)));
      end
      if (accesses[i].after == AFTER_HRESETN && accesses[i].outcome != DROPPED && first_fabric_pulse < fabric_pulses.size()) begin
        real lead_ns = accesses[i].address_ns - fabric_pulses[$].rise_ns;
        if (lead_ns <= 0.0 || lead_ns > hclk_ns) fail("bench", $sformatf("%.3f ns after hresetn rose: %s", lead_ns, describe(i)));
      end
    end
    for (int i = first_fabric_pulse; i < fabric_pulses.size(); i++) events.push_back('{fabric_pulses[i].fall_ns, 1, i});
    if (reset_seen) events.push_back('{reset_fall_ns, 2, 0});

    // insertion sort by time, accesses last among equals
    for (int i = 1; i < events.size(); i++) begin
      event_t moving = events[i];
      int j = i - 1;
      while (j >= 0 && (events[j].time_ns > moving.time_ns || (events[j].time_ns == moving.time_ns && events[j].kind == 0 && moving.kind != 0))) begin
        events[j + 1] = events[j];
        j--;
      end
      events[j + 1] = moving;
    end

    foreach (events[i]) begin
      case (events[i].kind)
        0: begin
          check_response(events[i].index);
          check_data(events[i].index);
        end
        1: begin
          if (fabric_pulses[events[i].index].short_pulse) begin
            fabric_short = 1'b1;
            fabric_short_distinct = !has_value(allowed[irq_enable_register], 32'h0);
            add_candidate(irq_enable_register, 32'h0, SOURCE_MAYBE_RESET, -1);
          end else begin
            set_only(irq_enable_register, 32'h0, SOURCE_RESET, -1);
          end
        end
        default: compute_reset_acts();
      endcase
    end

    for (int i = first_fabric_pulse; i < fabric_pulses.size(); i++) check_first_after_hresetn(fabric_pulses[i], first_access);
    check_register_waits(first_access, first_fabric_pulse);
    for (int i = first_access; i < accesses.size(); i++) begin
      if (registers[accesses[i].register_index].side == SIDE_FABRIC) continue;
      if (accesses[i].presented_low) count({"address phase on the bus at the first edge after hresetn fell, ", choose(accesses[i].write, "write", "read"),
                                            choose(accesses[i].performed > 0, ": performed", ": not performed")});
      if (accesses[i].outcome == ABORTED) count(choose(accesses[i].performed > 0, "in progress when hresetn fell: performed",
                                                       "in progress when hresetn fell: not performed"));
    end

    // a pulse below the minimum width acts in full or not at all
    if (reset_short) begin
      if (acted_seen && no_effect_seen) begin
        fail("response", $sformatf("rst_n pulse of %.3f ns acted in part: acted for %s; no effect for %s",
                                   reset_rise_ns - reset_fall_ns, acted_access, no_effect_access));
      end
      count(choose(acted_seen, "rst_n pulse below 3 clk: acted", choose(no_effect_seen, "rst_n pulse below 3 clk: no effect",
                                                                            "rst_n pulse below 3 clk: not seen")));
    end
    foreach (registers[index]) begin
      for (int i = 0; i < allowed[index].size(); i++) begin
        if (allowed[index][i].source == SOURCE_MAYBE_RESET) allowed[index][i].source = SOURCE_RESET;
      end
    end
  endfunction

  // episodes
  function automatic string scenario_text(bit use_rst_n, real rst_start, real rst_width, bit rst_first,
                                          bit use_hresetn, int hreset_start, int hreset_width, bit hreset_first);
    string text = $sformatf("start %.3f ns", $realtime);
    if (use_rst_n) text = {text, $sformatf(", rst_n low at +%.3f ns for %.3f ns%s", rst_start, rst_width,
                                           choose(rst_first, " then an access in the first hclk cycle", ""))};
    if (use_hresetn) text = {text, $sformatf(", hresetn low after %0d hclk for %0d cycles%s", hreset_start, hreset_width,
                                             choose(hreset_first, " then an access in the first hclk cycle", ""))};
    return text;
  endfunction

  task automatic wait_drained();
    while (request_queue.size() > 0 || !bus_idle() || hold_bus || hresetn_left > 0 || hresetn_command > 0 || settle_left > 0 || !rst_n) begin
      @(negedge hclk);
    end
  endtask

  task automatic run_episode();
    int first_access = accesses.size();
    int first_compute_pulse = compute_pulses.size();
    int first_fabric_pulse = fabric_pulses.size();
    int traffic = 6 + below(20);
    int kind = below(10);
    bit use_rst_n = kind < 3 || kind >= 6;
    bit use_hresetn = kind >= 3;
    int width_pick = below(100);
    real rst_width = width_pick < 40 ? RST_N_MINIMUM_NS : width_pick < 55 ? uniform(0.3, RST_N_MINIMUM_NS - 0.05) : uniform(3.0, 80.0);
    real rst_start = uniform(0.0, real'(traffic) * 8.0 * hclk_ns);
    bit rst_first = chance(60);
    int hreset_width = chance(50) ? HRESETN_MINIMUM_CYCLES : HRESETN_MINIMUM_CYCLES + below(30);
    int hreset_start = below(traffic * 8);
    bit hreset_first = chance(60);
    bit between = use_hresetn && chance(70);
    int placement_pick = below(10);
    fall_t placement = placement_pick < 3 ? FALL_AIMED : placement_pick < 5 ? FALL_NEAR_EDGE : placement_pick < 7 ? FALL_ANYWHERE
                       : FALL_WRITE_DATA;
    int between_pick = below(100);
    int between_width = between_pick < 30 ? 0 : between_pick < 65 ? 1 : 2;
    real master_ns = master_lag ? uniform(0.01, 0.3) : 0.0;
    bit touched[int];

    episode_scenario[episode_number] = scenario_text(use_rst_n, rst_start, rst_width, rst_first,
                                                     use_hresetn && !between, hreset_start, hreset_width, hreset_first);
    if (between) episode_scenario[episode_number] = {episode_scenario[episode_number],
      $sformatf(", hresetn low between edges after %0d hclk%s", hreset_start, choose(hreset_first && between_width != 0, " then an access in the first hclk cycle", ""))};
    episode_split = 1'b0;
    episode_used_split = 1'b0;

    // a pulse below the minimum shows whether it acted in IRQ_ENABLE, so the episode writes it first
    if (between && between_width == 0) request_queue.push_back(new_access(irq_enable_register, 1'b1, 0));
    for (int i = 0; i < traffic; i++) request_queue.push_back(random_access(random_gap()));
    fork
      if (use_rst_n) pulse_rst_n(rst_start, rst_width, rst_first);
      if (use_hresetn && !between) pulse_hresetn(hreset_start, hreset_width, hreset_first);
      if (between) fall_hresetn(hreset_start, placement, between_width, hreset_first, master_ns);
    join
    wait_drained();
    if (between) begin
      between_split += episode_split;
      between_used_split += episode_used_split;
    end

    // read back every register that the episode touched, and a few others
    repeat (16) @(negedge hclk);
    for (int i = first_access; i < accesses.size(); i++) touched[accesses[i].register_index] = 1'b1;
    repeat (3) touched[below(registers.size())] = 1'b1;
    if (use_rst_n && rst_width < RST_N_MINIMUM_NS) foreach (tap_registers[i]) touched[tap_registers[i]] = 1'b1;
    foreach (touched[index]) request_queue.push_back(new_access(index, 1'b0, random_gap()));
    wait_drained();
    repeat (4) @(negedge hclk);
    score_episode(first_access, first_compute_pulse, first_fabric_pulse);
  endtask

  task automatic report();
    int failed = 0;
    int hresetn_short = 0;
    int hresetn_minimum = 0;
    int rst_n_minimum = 0;
    int rst_n_below = 0;
    int open_suspects[$];
    foreach (suspects[index]) open_suspects.push_back(index);
    foreach (open_suspects[i]) conclude_suspect(open_suspects[i], 1'b0, "; not read again");
    foreach (compute_pulses[i]) begin
      real width_ns = compute_pulses[i].rise_ns - compute_pulses[i].fall_ns;
      if (width_ns < RST_N_MINIMUM_NS) rst_n_below++;
      else if (width_ns < RST_N_MINIMUM_NS + 0.01) rst_n_minimum++;
    end
    foreach (fabric_pulses[i]) begin
      real width_ns = fabric_pulses[i].rise_ns - fabric_pulses[i].fall_ns;
      if (fabric_pulses[i].short_pulse) hresetn_short++;
      else if (width_ns < real'(HRESETN_MINIMUM_CYCLES + 1) * hclk_ns) hresetn_minimum++;
    end
    $display("seed %0d: hclk %.3f ns, phase %.3f ns, %0d episodes, %0d accesses, %0d rst_n pulses (%0d of 3 ns, %0d shorter), %0d hresetn pulses (%0d below %0d hclk, %0d of %0d to %0d), longest wait %0d hclk, latest ERROR address phase %.3f ns after rst_n rose",
             seed, hclk_ns, hclk_phase_ns, episode_number, accesses.size(), compute_pulses.size(), rst_n_minimum, rst_n_below,
             fabric_pulses.size(), hresetn_short, HRESETN_MINIMUM_CYCLES, hresetn_minimum, HRESETN_MINIMUM_CYCLES, HRESETN_MINIMUM_CYCLES + 1,
             longest_wait, latest_error_ns);
    $display("hresetn between edges: %0d episodes, %0d split at an edge, %0d split among the groups that read the pin",
             between_episodes, between_split, between_used_split);
    $display("hresetn falls between edges: %0d aimed at a compute access, %0d near an edge, %0d anywhere, %0d in a compute write's data phase; %0d pulses below the minimum, %0d of the minimum, %0d longer; %0d split edges in the run, %0d among the groups that read the pin",
             between_placed.exists(FALL_AIMED) ? between_placed[FALL_AIMED] : 0,
             between_placed.exists(FALL_NEAR_EDGE) ? between_placed[FALL_NEAR_EDGE] : 0,
             between_placed.exists(FALL_ANYWHERE) ? between_placed[FALL_ANYWHERE] : 0,
             between_placed.exists(FALL_WRITE_DATA) ? between_placed[FALL_WRITE_DATA] : 0,
             between_width[0], between_width[1], between_width[2], split_edges, used_split_edges);
    begin
      string cycles = "";
      for (int i = 0; i < WRITE_DATA_CYCLES; i++) cycles = {cycles, $sformatf(" %0d", write_data_in_cycle[i])};
      $display("write data changed at the fall: falls in data phase cycles 0 to %0d:%s; %0d after the phase ended, %0d with no write found, %0d cleared, the rest randomized; %0d pulses below the minimum kept the data",
               WRITE_DATA_CYCLES - 1, cycles, write_data_after_phase, write_data_no_write, write_data_zero, write_data_short);
    end
    $display("compute side: %0d accesses performed, %0d address phases on the bus at the first edge after hresetn fell (%0d writes)",
             performed_count, presented_low_count, presented_low_writes);
    $display("longest register access outside the rst_n windows %.1f hclk cycles from its address phase, first register access after hresetn at most %.1f hclk cycles %s its bound",
             longest_register_ns / hclk_ns, (worst_margin_ns < 0.0 ? -worst_margin_ns : worst_margin_ns) / hclk_ns,
             choose(worst_margin_ns > 0.0, "past", "inside"));
    $display("compute-side register accesses away from resets: at most %0d wait states, against the interface's %0d",
             longest_checked_waits, REGISTER_WAIT_STATES);
    foreach (counts[name]) $display("outcome %s: %0d", name, counts[name]);
    foreach (property_names[i]) begin
      string name = property_names[i];
      if (failures.exists(name)) begin
        failed++;
        $display("property %s: FAIL (%0d)", name, failures[name]);
      end else begin
        $display("property %s: pass", name);
      end
    end
    $display("%0d passed, %0d failed", property_names.size() - failed, failed);
    if (failed == 0) $display("CDC PASS");
    else $display("CDC FAIL");
  endtask

  initial begin
    int half_ps;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 200;
    master_lag = $test$plusargs("master_lag");
    short_data = $test$plusargs("short_data");
    worst_handshake = $test$plusargs("worst_handshake");
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(next_random());

    // hclk within 1% of 2.0 ns at a random phase, so that its phase to clk drifts
    half_ps = 990 + below(21);
    hclk_ns = 2.0 * real'(half_ps) / 1000.0;
    hclk_phase_ns = real'(below(2000)) / 1000.0;
    if (!$value$plusargs("refused_under_ns=%f", ERROR_UNTIL_NS) || !$value$plusargs("performed_from_ns=%f", OKAY_FROM_NS))
      $fatal(1, "give the window bounds as +refused_under_ns and +performed_from_ns");
    ERROR_UNTIL_NS = ERROR_UNTIL_NS - 2.0 * ((hclk_ns < 2.0) ? 2.0 - hclk_ns : 0.0);
    OKAY_FROM_NS = OKAY_FROM_NS + 3.0 * ((hclk_ns > 2.0) ? hclk_ns - 2.0 : 0.0);
    build_register_map();
    foreach (registers[index]) begin
      allowed[index] = '{};
      if (registers[index].side == SIDE_GAIN) allowed[index].push_back('{32'h0, SOURCE_UNKNOWN, -1});
      else allowed[index].push_back('{registers[index].reset_value, SOURCE_RESET, -1});
    end

    fork
      forever #(CLK_NS / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(real'(half_ps) / 1000.0) hclk = ~hclk;
      end
    join_none

    // both resets from the start, then every gain is written once
    episode_number = 0;
    compute_pulses.push_back('{0.0, 0.0, 1'b0});
    fabric_pulses.push_back('{0.0, 0.0, 1'b0});
    #(30.0);
    rst_n = 1'b1;
    compute_pulses[0].rise_ns = $realtime;
    #(50.0);
    foreach (gain_registers[i]) request_queue.push_back(new_access(gain_registers[i], 1'b1, 1));
    wait_drained();
    repeat (16) @(negedge hclk);
    score_episode(0, 0, 0);

    for (episode_number = 1; episode_number <= episodes; episode_number++) begin
      run_episode();
    end
    episode_number--;
    report();
    $finish;
  end

  // a hung handshake or a bench that stops placing accesses ends the run
  initial begin
    real limit_ns;
    #1;
    limit_ns = 400.0 + 4000.0 * real'(episodes);
    #(limit_ns);
    $display("FAIL bench: the run did not finish within %.0f ns", limit_ns);
    report();
    $finish;
  end

endmodule
