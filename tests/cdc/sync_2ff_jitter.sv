`timescale 1ns / 1ps

module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;
  logic       previous_d;
  logic       d_late;
  int unsigned random_state;
  int unsigned path_ps;
  // 0 resolves a change late at random, 1 always one edge late, 2 never late. the reset window test sets
  // this and path_ps for each episode
  int late_mode = 0;

  // seed from the run's seed and this instance's path, so that every instance settles on its own
  initial begin
    string path;
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    path = $sformatf("%m");
    random_state = 32'h811c9dc5 ^ (seed * 32'h9e3779b9);
    for (int i = 0; i < path.len(); i++) begin
      random_state = (random_state ^ int'(path[i])) * 32'h01000193;
    end
    if (random_state == 0) random_state = 1;
    path_ps = random_state % 1001;
    #0.001 d_late = d;
  end

  function automatic bit coin();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  function automatic bit resolves_late();
    if (late_mode == 1) return 1'b1;
    if (late_mode == 2) return 1'b0;
    return coin();
  endfunction

  // every crossing path has its own fixed delay of up to 1 ns, as the crossing constraints allow
  always @(d) begin
    d_late <= #(real'(path_ps) / 1000.0) d;
  end

  // a change that arrived during the last cycle may leave the first flop at its old value for one
  // more cycle, so q follows d on the second or third edge after the change
  always @(posedge clk) begin
    if (reset) begin
      stage_q <= {2{RESET_VALUE}};
    end else if (d_late != previous_d && resolves_late()) begin
      stage_q <= {stage_q[0], previous_d};
    end else begin
      stage_q <= {stage_q[0], d_late};
    end
    previous_d <= d_late;
  end

  assign q = stage_q[1];

endmodule
