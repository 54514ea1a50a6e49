// Branch metrics of one lane, over two cycles. The first cycle reads the tables
// with indices formed a cycle ahead, and the second forms the lambda products
// and adds them to the distortions. Because up to two units may still be ahead
// of this one on the way to the trellis, the zero run's extension is read for
// each run that its survivor can then hold (a restart at one, a run of two, or
// the present run plus the units ahead), and the trellis picks one from its last
// two decisions. This stage also decides when the tables may swap.
module cerise_rate_lookup #(
  parameter int RATE_ENTRIES = 32
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 hold,

  input  logic                                 p_valid,
  input  logic                                 p_first,
  input  logic [6:0]                           p_level,
  input  logic                                 p_negative,

  input  logic                                 d_valid,
  input  logic                                 d_first,
  input  logic                                 d_last,
  input  logic                                 d_saturated,
  input  logic [6:0]                           d_level,
  input  logic [15:0]                          d_distortion_level,
  input  logic [15:0]                          d_distortion_below,
  input  logic [15:0]                          d_distortion_zero,
  input  logic                                 d_clipped_level,
  input  logic                                 d_clipped_below,
  input  logic                                 d_clipped_zero,
  input  logic [7:0]                           d_lambda,
  input  logic                                 d_rdoq,

  input  logic                                 active_valid,
  input  logic [RATE_ENTRIES-1:0][6:0]         after_value,
  input  logic [RATE_ENTRIES-1:0][6:0]         after_run,
  input  logic [RATE_ENTRIES-1:0][6:0]         run_step,
  output logic                                 swap_at_start,
  output logic                                 lookup_idle,

  input  logic [$clog2(RATE_ENTRIES + 1)-1:0]  run,
  input  logic [$clog2(RATE_ENTRIES + 1)-1:0]  run_plus,
  input  logic [$clog2(RATE_ENTRIES + 1)-1:0]  run_plus_two,


  output logic                                 b_valid,
  output logic                                 b_first,
  output logic                                 b_last,
  output logic [2:0]                           b_node_valid,
  output logic [2:0]                           b_clipped,
  output logic [17:0]                          b_value_level,
  output logic [17:0]                          b_value_below,
  output logic [17:0]                          b_value_zero,
  output logic [15:0]                          b_delta_level,
  output logic [15:0]                          b_delta_below,
  output logic [15:0]                          b_delta_restart,
  output logic [15:0]                          b_delta_two,
  output logic [15:0]                          b_delta_extend,
  output logic [1:0]                           b_ahead,
  output logic [7:0]                           b_signed_level,
  output logic [7:0]                           b_lambda
);

  localparam int INDEX_BITS = $clog2(RATE_ENTRIES);
  localparam int RUN_BITS = $clog2(RATE_ENTRIES + 1);

  // Clocks
  logic index_advance;
  logic read_advance;
  logic product_advance;
  logic control_clock;
  logic index_clock;
  logic read_clock;
  logic product_clock;
  logic r_valid;

  assign index_advance = !hold && p_valid;
  assign read_advance = !hold && d_valid;
  assign product_advance = !hold && r_valid;

  cerise_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!hold || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  cerise_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (index_clock)
  );

  cerise_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  cerise_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  // Table indices and signed level, beside the last distortion stage. A level
  // of 0 or 1 wraps to a large offset and takes the last entry, which only a
  // candidate that is not in play reads.
  logic [INDEX_BITS-1:0] index_level;
  logic [INDEX_BITS-1:0] index_below;
  logic [7:0]            signed_level;
  logic [6:0]            offset_level;
  logic [6:0]            offset_below;

  assign offset_level = p_level - 7'd1;
  assign offset_below = p_level - 7'd2;

  always_ff @(posedge index_clock) begin
    index_level <= (offset_level >= 7'(RATE_ENTRIES - 1)) ? INDEX_BITS'(RATE_ENTRIES - 1) : INDEX_BITS'(offset_level);
    index_below <= (offset_below >= 7'(RATE_ENTRIES - 1)) ? INDEX_BITS'(RATE_ENTRIES - 1) : INDEX_BITS'(offset_below);
    signed_level <= p_negative ? -{1'b0, p_level} : {1'b0, p_level};
  end

  // Tile open in the lookup and trellis stages
  // A tile's first unit can enter the lookup while the last unit of the tile
  // ahead is still on its way to the trellis. That last unit closes the tile
  // only if no later first unit follows it in the read register.
  logic tile_open;
  logic r_first;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      tile_open <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= d_valid;
      b_valid <= r_valid;
      if (d_valid && d_first) begin
        tile_open <= 1'b1;
      end else if (b_valid && b_last && !(r_valid && r_first)) begin
        tile_open <= 1'b0;
      end
    end
  end

  // A first unit that the hold keeps in front of the read has not read the
  // tables yet, so a set that completes in the hold may still swap for its tile.
  assign swap_at_start = (!hold && p_valid && p_first) || (hold && d_valid && d_first);
  assign lookup_idle = !tile_open && !read_advance;

  // Units still ahead of this one on the way to the trellis
  logic [1:0]          ahead;
  logic [RUN_BITS-1:0] run_index;

  assign ahead = {1'b0, r_valid} + {1'b0, b_valid};

  always_comb begin
    case (ahead)
      2'd0: run_index = run;
      2'd1: run_index = run_plus;
      default: run_index = run_plus_two;
    endcase
  end

  // Table reads
  logic [6:0] rate_value_level;
  logic [6:0] rate_run_level;
  logic [6:0] rate_value_below;
  logic [6:0] rate_run_below;
  logic [6:0] rate_start;
  logic [6:0] rate_restart;
  logic [6:0] rate_two;
  logic [6:0] rate_extend;

  assign rate_value_level = after_value[index_level];
  assign rate_run_level = after_run[index_level];
  assign rate_value_below = after_value[index_below];
  assign rate_run_below = after_run[index_below];
  assign rate_start = run_step[0];
  assign rate_restart = run_step[1];
  assign rate_two = run_step[2];
  assign rate_extend = (run_index == RUN_BITS'(RATE_ENTRIES)) ? 7'd0 : run_step[INDEX_BITS'(run_index)];

  // Candidates in play: with RDOQ off or no table, only L itself
  logic       rdoq;
  logic [2:0] node_valid;

  assign rdoq = d_rdoq && active_valid;
  assign node_valid[0] = d_level != 7'd0;
  assign node_valid[1] = rdoq && !d_saturated && d_level > 7'd1;
  assign node_valid[2] = rdoq ? !d_saturated : d_level == 7'd0;

  // Read registers, with each zero branch kept as its difference from the value branch
  logic [6:0]  r_value_level;
  logic [6:0]  r_value_below;
  logic [6:0]  r_start;
  logic [7:0]  r_delta_level;
  logic [7:0]  r_delta_below;
  logic [7:0]  r_delta_restart;
  logic [7:0]  r_delta_two;
  logic [7:0]  r_delta_extend;
  logic [1:0]  r_ahead;
  logic [15:0] r_distortion_level;
  logic [15:0] r_distortion_below;
  logic [15:0] r_distortion_zero;
  logic [2:0]  r_clipped;
  logic [2:0]  r_node_valid;
  logic [7:0]  r_signed_level;
  logic [7:0]  r_lambda;
  logic        r_last;

  always_ff @(posedge read_clock) begin
    r_value_level <= rate_value_level;
    r_value_below <= rate_value_below;
    r_start <= rate_start;
    r_delta_level <= {rate_value_level[6], rate_value_level} - {rate_run_level[6], rate_run_level};
    r_delta_below <= {rate_value_below[6], rate_value_below} - {rate_run_below[6], rate_run_below};
    r_delta_restart <= {rate_start[6], rate_start} - {rate_restart[6], rate_restart};
    r_delta_two <= {rate_start[6], rate_start} - {rate_two[6], rate_two};
    r_delta_extend <= {rate_start[6], rate_start} - {rate_extend[6], rate_extend};
    r_ahead <= ahead;
    r_distortion_level <= d_distortion_level;
    r_distortion_below <= d_distortion_below;
    r_distortion_zero <= d_distortion_zero;
    r_clipped <= {d_clipped_zero, d_clipped_below, d_clipped_level};
    r_node_valid <= node_valid;
    r_signed_level <= signed_level;
    r_lambda <= d_lambda;
    r_first <= d_first;
    r_last <= d_last;
  end

  // Lambda products
  logic signed [8:0] lambda;

  assign lambda = signed'({1'b0, r_lambda});

  always_ff @(posedge product_clock) begin
    b_value_level <= 18'(signed'({2'b00, r_distortion_level}) + lambda * signed'(r_value_level));
    b_value_below <= 18'(signed'({2'b00, r_distortion_below}) + lambda * signed'(r_value_below));
    b_value_zero <= 18'(signed'({2'b00, r_distortion_zero}) + lambda * signed'(r_start));
    b_delta_level <= 16'(lambda * signed'(r_delta_level));
    b_delta_below <= 16'(lambda * signed'(r_delta_below));
    b_delta_restart <= 16'(lambda * signed'(r_delta_restart));
    b_delta_two <= 16'(lambda * signed'(r_delta_two));
    b_delta_extend <= 16'(lambda * signed'(r_delta_extend));
    b_ahead <= r_ahead;
    b_node_valid <= r_node_valid;
    b_clipped <= r_clipped;
    b_signed_level <= r_signed_level;
    b_lambda <= r_lambda;
    b_first <= r_first;
    b_last <= r_last;
  end

  // Rate terms
  function automatic bit rate_in_range(input logic [6:0] rate);
    return rate != 7'h40;
  endfunction

  always @(posedge clk) begin
    if (!reset && d_valid && rdoq) begin
      assert (rate_in_range(rate_value_level));
      assert (rate_in_range(rate_run_level));
      assert (rate_in_range(rate_value_below));
      assert (rate_in_range(rate_run_below));
      assert (rate_in_range(rate_start));
      assert (rate_in_range(rate_restart));
      assert (rate_in_range(rate_two));
      assert (rate_in_range(rate_extend));
    end
  end

endmodule
