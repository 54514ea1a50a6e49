// Add-compare-select over the three nodes of one lane, one unit a cycle. Costs
// are kept modulo 2^18 and ordered by the sign of their difference, and since
// saturated nodes are dropped while an unsaturated one survives, all survivors
// share one saturation flag and the compares need only the costs. A branch from
// the zero node is the branch from a value node less a difference formed in the
// lookup, so every sum and every compare is one three-input addition on the
// registered costs. The zero node's run is kept with its next two values, so
// that the lookup can read the extension two units ahead.
module cerise_trellis #(
  parameter int RATE_ENTRIES = 32
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 hold,

  input  logic                                 b_valid,
  input  logic                                 b_first,
  input  logic [2:0]                           b_node_valid,
  input  logic [2:0]                           b_clipped,
  input  logic [17:0]                          b_value_level,
  input  logic [17:0]                          b_value_below,
  input  logic [17:0]                          b_value_zero,
  input  logic [15:0]                          b_delta_level,
  input  logic [15:0]                          b_delta_below,
  input  logic [15:0]                          b_delta_restart,
  input  logic [15:0]                          b_delta_two,
  input  logic [15:0]                          b_delta_extend,
  input  logic [1:0]                           b_ahead,
  input  logic [7:0]                           b_lambda,

  output logic [$clog2(RATE_ENTRIES + 1)-1:0]  run,
  output logic [$clog2(RATE_ENTRIES + 1)-1:0]  run_plus,
  output logic [$clog2(RATE_ENTRIES + 1)-1:0]  run_plus_two,
  output logic [2:0][2:0]                      select,
  output logic [2:0]                           best
);

  localparam int RUN_BITS = $clog2(RATE_ENTRIES + 1);

  // Clocks
  logic advance;
  logic node_clock;

  assign advance = !hold && b_valid;

  cerise_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (test_enable),
    .gated_clk   (node_clock)
  );

  // Survivors after the last unit
  logic [2:0][17:0] cost;
  logic             saturated;
  logic [2:0]       valid;
  logic             continues;
  logic             continued;
  logic [7:0]       lambda;

  // Branch metrics of this unit. The zero node's extension follows the run that
  // its survivor holds now, given the decisions taken since the lookup. Both
  // outcomes of the last decision are worked out, so that it selects at the end.
  logic [15:0]      delta_continue;
  logic [15:0]      delta_restart;
  logic [3:0][17:0] arm_value;
  logic [3:0][17:0] arm_delta;

  assign delta_continue = (b_ahead == 2'd2 && !continued) ? b_delta_two : b_delta_extend;
  assign delta_restart = (b_ahead == 2'd0) ? b_delta_extend : b_delta_restart;
  assign arm_value = {b_value_zero, b_value_zero, b_value_below, b_value_level};
  assign arm_delta[0] = {{2{b_delta_level[15]}}, b_delta_level};
  assign arm_delta[1] = {{2{b_delta_below[15]}}, b_delta_below};
  assign arm_delta[2] = {{2{delta_continue[15]}}, delta_continue};
  assign arm_delta[3] = {{2{delta_restart[15]}}, delta_restart};

  // Order of the survivors themselves
  logic [17:0] below_minus_level;
  logic [17:0] zero_minus_level;
  logic [17:0] zero_minus_below;
  logic        level_beats_below;
  logic        level_beats_zero;
  logic        below_beats_zero;

  assign below_minus_level = cost[1] - cost[0];
  assign zero_minus_level = cost[2] - cost[0];
  assign zero_minus_below = cost[2] - cost[1];
  assign level_beats_below = !below_minus_level[17];
  assign level_beats_zero = !zero_minus_level[17];
  assign below_beats_zero = !zero_minus_below[17];

  // Best node
  assign best[0] = valid[0] && (!valid[1] || level_beats_below) && (!valid[2] || level_beats_zero);
  assign best[1] = valid[1] && !best[0] && (!valid[2] || below_beats_zero);
  assign best[2] = !best[0] && !best[1];

  // Add-compare-select, with the zero node in two arms
  logic [3:0][17:0] arm_zero_minus_level;
  logic [3:0][17:0] arm_zero_minus_below;
  logic [3:0][2:0]  arm_take;
  logic [3:0][17:0] arm_cost;

  for (genvar arm = 0; arm < 4; arm++) begin : g_arm
    logic [17:0] through_level;
    logic [17:0] through_below;
    logic [17:0] through_zero;
    logic        level_first;
    logic        below_first;

    assign through_level = cost[0] + arm_value[arm];
    assign through_below = cost[1] + arm_value[arm];
    assign through_zero = cost[2] + arm_value[arm] - arm_delta[arm];

    assign arm_zero_minus_level[arm] = cost[2] - cost[0] - arm_delta[arm];
    assign arm_zero_minus_below[arm] = cost[2] - cost[1] - arm_delta[arm];

    assign level_first = !arm_zero_minus_level[arm][17];
    assign below_first = !arm_zero_minus_below[arm][17];

    assign arm_take[arm][0] = valid[0] && (!valid[1] || level_beats_below) && (!valid[2] || level_first);
    assign arm_take[arm][1] = valid[1] && !arm_take[arm][0] && (!valid[2] || below_first);
    assign arm_take[arm][2] = !arm_take[arm][0] && !arm_take[arm][1];

    always_comb begin
      if (b_first) begin
        arm_cost[arm] = arm_value[arm];
      end else if (arm_take[arm][0]) begin
        arm_cost[arm] = through_level;
      end else if (arm_take[arm][1]) begin
        arm_cost[arm] = through_below;
      end else begin
        arm_cost[arm] = through_zero;
      end
    end
  end

  logic [2:0][17:0] arrival_zero_minus_level;
  logic [2:0][17:0] arrival_zero_minus_below;
  logic [2:0][2:0]  take;
  logic [2:0][17:0] next_cost;

  assign arrival_zero_minus_level = {continues ? arm_zero_minus_level[2] : arm_zero_minus_level[3], arm_zero_minus_level[1:0]};
  assign arrival_zero_minus_below = {continues ? arm_zero_minus_below[2] : arm_zero_minus_below[3], arm_zero_minus_below[1:0]};
  assign take = {continues ? arm_take[2] : arm_take[3], arm_take[1:0]};
  assign next_cost = {continues ? arm_cost[2] : arm_cost[3], arm_cost[1:0]};

  // Saturation, and the drop of saturated nodes while an unsaturated one survives
  logic [2:0] node_saturated;
  logic [2:0] unsaturated;
  logic [2:0] next_valid;

  assign node_saturated = b_clipped | {3{saturated && !b_first}};
  assign unsaturated = b_node_valid & ~node_saturated;
  assign next_valid = (unsaturated != 3'b000) ? unsaturated : b_node_valid;

  // A tile's first unit follows the start node, whose path is the best one so far
  assign select[0] = b_first ? best : take[0];
  assign select[1] = b_first ? best : take[1];
  assign select[2] = b_first ? best : take[2];

  // Zero run
  logic                zero_continues;
  logic [RUN_BITS-1:0] run_after_two;

  assign zero_continues = !b_first && take[2][2];
  assign run_after_two = (run_plus_two == RUN_BITS'(RATE_ENTRIES)) ? run_plus_two : run_plus_two + RUN_BITS'(1);

  // Survivor registers
  always_ff @(posedge node_clock) begin
    if (reset) begin
      valid <= 3'b000;
      saturated <= 1'b0;
      continues <= 1'b0;
      continued <= 1'b0;
      run <= RUN_BITS'(1);
      run_plus <= RUN_BITS'(2);
      run_plus_two <= RUN_BITS'(3);
    end else begin
      valid <= next_valid;
      saturated <= unsaturated == 3'b000;
      continues <= zero_continues;
      continued <= continues;
      run <= zero_continues ? run_plus : RUN_BITS'(1);
      run_plus <= zero_continues ? run_plus_two : RUN_BITS'(2);
      run_plus_two <= zero_continues ? run_after_two : RUN_BITS'(3);
    end
  end

  always_ff @(posedge node_clock) begin
    cost <= next_cost;
    lambda <= b_lambda;
  end

  // Cost bounds
  function automatic bit bounded(input logic [17:0] difference, input int bound);
    int value;
    value = int'(signed'(difference));
    return value <= bound && value >= -bound;
  endfunction

  int spread_bound;
  int compare_bound;

  assign spread_bound = 65535 + 126 * int'(lambda);
  assign compare_bound = 65535 + 252 * int'(b_lambda);

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(valid[0] && valid[1]) || bounded(below_minus_level, spread_bound));
      assert (!(valid[0] && valid[2]) || bounded(zero_minus_level, spread_bound));
      assert (!(valid[1] && valid[2]) || bounded(zero_minus_below, spread_bound));
    end
  end

  for (genvar node = 0; node < 3; node++) begin : g_compare_bound
    always @(posedge clk) begin
      if (!reset && advance && !b_first && b_node_valid[node]) begin
        assert (!(valid[0] && valid[1]) || bounded(below_minus_level, compare_bound));
        assert (!(valid[0] && valid[2]) || bounded(arrival_zero_minus_level[node], compare_bound));
        assert (!(valid[1] && valid[2]) || bounded(arrival_zero_minus_below[node], compare_bound));
      end
    end
  end

endmodule
