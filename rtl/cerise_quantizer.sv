// Dead-zone quantizer of one lane. The magnitude less the dead zone is divided
// by the step width in a restoring divider that settles quotient bit 6 in the
// first cycle, bits 5 to 2 in the second and bits 1 and 0 in the third, in
// radix-4 steps that compare against one, two and three step widths at once.
// The final remainder gives the errors of L and L - 1 without a multiplier, and
// each stage keeps its own copy of the tile's parameters from its first unit.
module cerise_quantizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        hold,

  input  logic        u_valid,
  input  logic [13:0] u_coef,
  input  logic        u_first,
  input  logic        u_last,
  input  logic [11:0] u_step,
  input  logic [11:0] u_deadzone,
  input  logic [3:0]  u_shift,
  input  logic [7:0]  u_lambda,
  input  logic        u_rdoq,

  output logic        q_valid,
  output logic        q_first,
  output logic        q_last,
  output logic        q_negative,
  output logic        q_saturated,
  output logic [6:0]  q_level,
  output logic [11:0] q_error_level,
  output logic [12:0] q_error_below,
  output logic [13:0] q_magnitude,
  output logic [3:0]  q_shift,
  output logic [7:0]  q_lambda,
  output logic        q_rdoq
);

  // Quotient bit 6 and the remainder after it
  function automatic logic [14:0] divide_bit(input logic [13:0] remainder, input logic [11:0] step);
    logic [8:0] difference;
    difference = {1'b0, remainder[13:6]} - {1'b0, step[7:0]};
    if (|step[11:8] || difference[8]) begin
      return {1'b0, remainder};
    end
    return {1'b1, difference[7:0], remainder[5:0]};
  endfunction

  // Two quotient bits at a position, by comparing against one, two and three steps
  function automatic logic [15:0] divide_pair(input logic [13:0] remainder, input logic [11:0] step,
                                              input logic [13:0] triple, input int position);
    logic [15:0] high;
    logic [15:0] less_one;
    logic [15:0] less_two;
    logic [15:0] less_three;
    logic [13:0] low_mask;
    logic [1:0]  digit;
    logic [15:0] kept;
    high = 16'(remainder >> position);
    less_one = high - 16'(step);
    less_two = high - 16'({step, 1'b0});
    less_three = high - 16'(triple);
    low_mask = 14'((15'd1 << position) - 15'd1);
    if (!less_three[15]) begin
      digit = 2'd3;
      kept = less_three;
    end else if (!less_two[15]) begin
      digit = 2'd2;
      kept = less_two;
    end else if (!less_one[15]) begin
      digit = 2'd1;
      kept = less_one;
    end else begin
      digit = 2'd0;
      kept = high;
    end
    return {digit, 14'(kept << position) | (remainder & low_mask)};
  endfunction

  // Clocks
  logic stage1_advance;
  logic stage2_advance;
  logic stage3_advance;
  logic control_clock;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage1_copy_clock;
  logic stage2_copy_clock;
  logic stage3_copy_clock;

  logic stage1_valid;
  logic stage2_valid;
  logic stage1_first;
  logic stage2_first;

  assign stage1_advance = !hold && u_valid;
  assign stage2_advance = !hold && stage1_valid;
  assign stage3_advance = !hold && stage2_valid;

  cerise_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!hold || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  cerise_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clock)
  );

  cerise_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_clock)
  );

  cerise_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (stage3_clock)
  );

  cerise_clock_gate u_stage1_copy_gate (
    .clk         (clk),
    .enable      ((stage1_advance && u_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_copy_clock)
  );

  cerise_clock_gate u_stage2_copy_gate (
    .clk         (clk),
    .enable      ((stage2_advance && stage1_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_copy_clock)
  );

  cerise_clock_gate u_stage3_copy_gate (
    .clk         (clk),
    .enable      ((stage3_advance && stage2_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (stage3_copy_clock)
  );

  // Valid bits
  always_ff @(posedge control_clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      stage1_valid <= u_valid;
      stage2_valid <= stage1_valid;
      q_valid <= stage2_valid;
    end
  end

  // Parameters of the unit in the relay, from the tile's first unit
  logic [11:0] stage1_step;
  logic [13:0] stage1_triple;
  logic [11:0] stage1_deadzone;
  logic [3:0]  stage1_shift;
  logic [7:0]  stage1_lambda;
  logic        stage1_rdoq;
  logic [11:0] relay_step_field;
  logic [11:0] relay_step;
  logic [11:0] relay_deadzone;

  assign relay_step_field = u_first ? u_step : stage1_step;

  // A step width of zero is taken as one
  assign relay_step = {relay_step_field[11:1], relay_step_field[0] | ~|relay_step_field};
  assign relay_deadzone = u_first ? u_deadzone : stage1_deadzone;

  always_ff @(posedge stage1_copy_clock) begin
    stage1_step <= relay_step;
    stage1_triple <= {1'b0, relay_step, 1'b0} + {2'b00, relay_step};
    stage1_deadzone <= u_deadzone;
    stage1_shift <= u_shift;
    stage1_lambda <= u_lambda;
    stage1_rdoq <= u_rdoq;
  end

  // Magnitude less the dead zone
  logic        negative;
  logic [13:0] magnitude;
  logic [14:0] above_positive;
  logic [14:0] above_negative;
  logic [14:0] above;
  logic [13:0] excess;

  assign negative = u_coef[13];
  assign magnitude = negative ? 14'(-u_coef) : u_coef;
  assign above_positive = {u_coef[13], u_coef} - {3'b000, relay_deadzone};
  assign above_negative = -{u_coef[13], u_coef} - {3'b000, relay_deadzone};
  assign above = negative ? above_negative : above_positive;
  assign excess = above[14] ? 14'd0 : above[13:0];

  // Saturation and quotient bit 6
  logic        saturated;
  logic [14:0] after_bit6;

  assign saturated = {5'b00000, excess[13:7]} >= relay_step;
  assign after_bit6 = divide_bit(excess, relay_step);

  // Stage 1 registers
  logic [13:0] stage1_remainder;
  logic        stage1_quotient;
  logic        stage1_saturated;
  logic [13:0] stage1_magnitude;
  logic        stage1_negative;
  logic        stage1_last;

  always_ff @(posedge stage1_clock) begin
    stage1_remainder <= after_bit6[13:0];
    stage1_quotient <= after_bit6[14];
    stage1_saturated <= saturated;
    stage1_magnitude <= magnitude;
    stage1_negative <= negative;
    stage1_first <= u_first;
    stage1_last <= u_last;
  end

  // Quotient bits 5 to 2
  logic [15:0] after_bits54;
  logic [15:0] after_bits32;

  assign after_bits54 = divide_pair(stage1_remainder, stage1_step, stage1_triple, 4);
  assign after_bits32 = divide_pair(after_bits54[13:0], stage1_step, stage1_triple, 2);

  // Stage 2 registers
  logic [13:0] stage2_remainder;
  logic [4:0]  stage2_quotient;
  logic        stage2_saturated;
  logic [13:0] stage2_magnitude;
  logic        stage2_negative;
  logic        stage2_last;
  logic [11:0] stage2_step;
  logic [13:0] stage2_triple;
  logic [3:0]  stage2_shift;
  logic [7:0]  stage2_lambda;
  logic        stage2_rdoq;

  always_ff @(posedge stage2_clock) begin
    stage2_remainder <= after_bits32[13:0];
    stage2_quotient <= {stage1_quotient, after_bits54[15:14], after_bits32[15:14]};
    stage2_saturated <= stage1_saturated;
    stage2_magnitude <= stage1_magnitude;
    stage2_negative <= stage1_negative;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  always_ff @(posedge stage2_copy_clock) begin
    stage2_step <= stage1_step;
    stage2_triple <= stage1_triple;
    stage2_shift <= stage1_shift;
    stage2_lambda <= stage1_lambda;
    stage2_rdoq <= stage1_rdoq;
  end

  // Quotient bits 1 and 0, and the error of L - 1
  // The error of L - 1 is one step more than the remainder of L, so it is the
  // remainder that the next smaller digit would leave.
  logic [15:0] after_bits10;
  logic [13:0] plus_step;
  logic [13:0] less_step;
  logic [13:0] less_two_steps;
  logic [12:0] error_below;

  assign after_bits10 = divide_pair(stage2_remainder, stage2_step, stage2_triple, 0);
  assign plus_step = stage2_remainder + {2'b00, stage2_step};
  assign less_step = stage2_remainder - {2'b00, stage2_step};
  assign less_two_steps = stage2_remainder - {1'b0, stage2_step, 1'b0};

  always_comb begin
    case (after_bits10[15:14])
      2'd0: error_below = plus_step[12:0];
      2'd1: error_below = stage2_remainder[12:0];
      2'd2: error_below = less_step[12:0];
      default: error_below = less_two_steps[12:0];
    endcase
  end

  // Stage 3 registers
  always_ff @(posedge stage3_clock) begin
    q_level <= stage2_saturated ? 7'd127 : {stage2_quotient, after_bits10[15:14]};
    q_saturated <= stage2_saturated;
    q_error_level <= after_bits10[11:0];
    q_error_below <= error_below;
    q_magnitude <= stage2_magnitude;
    q_negative <= stage2_negative;
    q_first <= stage2_first;
    q_last <= stage2_last;
  end

  always_ff @(posedge stage3_copy_clock) begin
    q_shift <= stage2_shift;
    q_lambda <= stage2_lambda;
    q_rdoq <= stage2_rdoq;
  end

endmodule
