`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int HCLK_CHAIN = 8;
  localparam int PERIOD_NS = 10;
  localparam int ALTERNATING_CYCLES = 32;
  localparam int REPORTED_MISMATCHES = 4;
  localparam int MAX_CYCLES = 1 << 14;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] clk_scan_in = '0;
  logic       hclk_scan_in = 1'b0;
  wire  [8:0] scan_out;

  bromo_pec dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b0),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       ({hclk_scan_in, clk_scan_in}),
    .scan_out      (scan_out)
  );

  // shift clocks
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) hclk = ~hclk;

  // patterns
  int unsigned lengths [CHAINS];
  int          cycles;
  bit          stimulus [CHAINS][MAX_CYCLES];
  logic        response [CHAINS][MAX_CYCLES];
  bit          started;
  bit          clk_done;
  bit          hclk_done;

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // alternating bits, a one walking across the chains, then a random
  // sequence of the chain's own seed
  function automatic void build_pattern(int chain);
    int unsigned state = 32'h9e37_79b9 * (chain + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < ALTERNATING_CYCLES) begin
        stimulus[chain][cycle] = cycle[0];
      end else if (cycle < ALTERNATING_CYCLES + CHAINS) begin
        stimulus[chain][cycle] = (cycle - ALTERNATING_CYCLES == chain);
      end else begin
        state = xorshift(state);
        stimulus[chain][cycle] = state[31];
      end
    end
  endfunction

  // shift
  // scan_out is sampled and scan_in changed at each falling edge, so the
  // bit driven at sample n leaves a chain of L flops at sample n + L
  initial begin
    wait (started);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < HCLK_CHAIN; chain++) begin
        response[chain][cycle] = scan_out[chain];
        clk_scan_in[chain] = stimulus[chain][cycle];
      end
    end
    clk_done = 1'b1;
  end

  initial begin
    wait (started);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge hclk);
      response[HCLK_CHAIN][cycle] = scan_out[HCLK_CHAIN];
      hclk_scan_in = stimulus[HCLK_CHAIN][cycle];
    end
    hclk_done = 1'b1;
  end

  // checks
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted))
        count++;
    end
    return count;
  endfunction

  // the delay and polarity at which a failing chain passes the pattern,
  // searched only to name the fault
  function automatic string observed(int chain);
    for (int delay = 1; delay < cycles - ALTERNATING_CYCLES - CHAINS; delay++) begin
      if (mismatches(chain, delay, 1'b0) == 0)
        return $sformatf("scan_out follows scan_in %0d cycles late", delay);
      if (mismatches(chain, delay, 1'b1) == 0)
        return $sformatf("scan_out follows scan_in inverted, %0d cycles late", delay);
    end
    return "scan_out matches scan_in at no delay or polarity";
  endfunction

  function automatic bit check_chain(int chain);
    int unsigned length = lengths[chain];
    int          count = mismatches(chain, length, 1'b0);
    int          shown = 0;
    string       clock_name = "clk";
    if (chain == HCLK_CHAIN)
      clock_name = "hclk";
    $display("chain %0d on %s: %0d flops, %0d bits compared, %0d mismatches",
             chain, clock_name, length, cycles - length, count);
    if (count == 0)
      return 1'b1;
    for (int cycle = length; cycle < cycles && shown < REPORTED_MISMATCHES; cycle++) begin
      if (response[chain][cycle] !== stimulus[chain][cycle - length]) begin
        $display("  FAIL chain %0d bit %0d: scan_out %b, expected %b",
                 chain, cycle - length, response[chain][cycle], stimulus[chain][cycle - length]);
        shown++;
      end
    end
    $display("  FAIL chain %0d: %s, expected %0d", chain, observed(chain), length);
    return 1'b0;
  endfunction

  initial begin
    int          chains_listed;
    string       length_plusarg;
    int unsigned longest;
    int          failed;

    if (!$value$plusargs("chains=%d", chains_listed))
      $fatal(1, "scan shift: no +chains plusarg");
    if (chains_listed != CHAINS)
      $fatal(1, "scan shift: %0d chains listed, the block has %0d", chains_listed, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_plusarg = $sformatf("chain_length_%0d=%%d", chain);
      lengths[chain] = 0;
      void'($value$plusargs(length_plusarg, lengths[chain]));
      if (lengths[chain] == 0)
        $fatal(1, "scan shift: no length for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // every chain is flushed once and then compared over a full length of
    // random bits besides the alternating and walking bits
    cycles = 2 * longest + ALTERNATING_CYCLES + CHAINS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: %0d shift cycles, the bench holds %0d", cycles, MAX_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      build_pattern(chain);
    started = 1'b1;

    fork
      wait (clk_done && hclk_done);
      begin
        #((cycles + 10) * PERIOD_NS);
        $fatal(1, "scan shift: watchdog, the shift did not end");
      end
    join_any
    disable fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain))
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
