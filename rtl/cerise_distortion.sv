// Distortions of the three candidates of one lane. Each error is split into a
// high and a low half of seven bits, so the first cycle forms three small
// products per square and the second adds them, applies the tile's distortion
// shift and saturates at 65535. A saturated quotient saturates the distortion
// of L whatever its remainder.
module cerise_distortion (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        hold,

  input  logic        q_valid,
  input  logic        q_first,
  input  logic        q_last,
  input  logic        q_negative,
  input  logic        q_saturated,
  input  logic [6:0]  q_level,
  input  logic [11:0] q_error_level,
  input  logic [12:0] q_error_below,
  input  logic [13:0] q_magnitude,
  input  logic [3:0]  q_shift,
  input  logic [7:0]  q_lambda,
  input  logic        q_rdoq,

  output logic        p_valid,
  output logic        p_first,
  output logic [6:0]  p_level,
  output logic        p_negative,

  output logic        d_valid,
  output logic        d_first,
  output logic        d_last,
  output logic        d_saturated,
  output logic [6:0]  d_level,
  output logic [15:0] d_distortion_level,
  output logic [15:0] d_distortion_below,
  output logic [15:0] d_distortion_zero,
  output logic        d_clipped_level,
  output logic        d_clipped_below,
  output logic        d_clipped_zero,
  output logic [7:0]  d_lambda,
  output logic        d_rdoq
);

  // Products of the high and low halves: high * high, high * low, low * low
  function automatic logic [41:0] half_products(input logic [13:0] error);
    logic [6:0] high;
    logic [6:0] low;
    high = error[13:7];
    low = error[6:0];
    return {14'(high * high), 14'(high * low), 14'(low * low)};
  endfunction

  // Square from its products, shifted and saturated: clip flag and distortion
  function automatic logic [16:0] scaled_square(input logic [41:0] products, input logic [3:0] shift);
    logic [27:0] square;
    logic [27:0] shifted;
    square = {products[41:28], 14'd0} + {6'd0, products[27:14], 8'd0} + {14'd0, products[13:0]};
    shifted = square >> shift;
    if (|shifted[27:16]) begin
      return {1'b1, 16'hffff};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  // Clocks
  logic product_advance;
  logic scale_advance;
  logic control_clock;
  logic product_clock;
  logic scale_clock;
  logic product_copy_clock;
  logic scale_copy_clock;

  assign product_advance = !hold && q_valid;
  assign scale_advance = !hold && p_valid;

  cerise_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!hold || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  cerise_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  cerise_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (scale_clock)
  );

  cerise_clock_gate u_product_copy_gate (
    .clk         (clk),
    .enable      ((product_advance && q_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (product_copy_clock)
  );

  cerise_clock_gate u_scale_copy_gate (
    .clk         (clk),
    .enable      ((scale_advance && p_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (scale_copy_clock)
  );

  // Valid bits
  always_ff @(posedge control_clock) begin
    if (reset) begin
      p_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      p_valid <= q_valid;
      d_valid <= p_valid;
    end
  end

  // Half products
  logic [41:0] products_level;
  logic [41:0] products_below;
  logic [41:0] products_zero;
  logic        p_last;
  logic        p_saturated;
  logic [3:0]  p_shift;
  logic [7:0]  p_lambda;
  logic        p_rdoq;

  always_ff @(posedge product_clock) begin
    products_level <= half_products({2'b00, q_error_level});
    products_below <= half_products({1'b0, q_error_below});
    products_zero <= half_products(q_magnitude);
    p_level <= q_level;
    p_negative <= q_negative;
    p_saturated <= q_saturated;
    p_first <= q_first;
    p_last <= q_last;
  end

  always_ff @(posedge product_copy_clock) begin
    p_shift <= q_shift;
    p_lambda <= q_lambda;
    p_rdoq <= q_rdoq;
  end

  // Squares, shift and saturation
  logic [16:0] scaled_level;
  logic [16:0] scaled_below;
  logic [16:0] scaled_zero;

  assign scaled_level = scaled_square(products_level, p_shift);
  assign scaled_below = scaled_square(products_below, p_shift);
  assign scaled_zero = scaled_square(products_zero, p_shift);

  always_ff @(posedge scale_clock) begin
    d_distortion_level <= p_saturated ? 16'hffff : scaled_level[15:0];
    d_clipped_level <= p_saturated || scaled_level[16];
    d_distortion_below <= scaled_below[15:0];
    d_clipped_below <= scaled_below[16];
    d_distortion_zero <= scaled_zero[15:0];
    d_clipped_zero <= scaled_zero[16];
    d_level <= p_level;
    d_saturated <= p_saturated;
    d_first <= p_first;
    d_last <= p_last;
  end

  always_ff @(posedge scale_copy_clock) begin
    d_lambda <= p_lambda;
    d_rdoq <= p_rdoq;
  end

endmodule
