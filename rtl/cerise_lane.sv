// One lane of the quantizer, from the relay register to the words of its plane
// bank. A unit passes the quantizer (3 cycles), the distortion (2), the rate
// lookup (2), the trellis (1) and the decision register (1), and its level
// leaves in a word 31 units later. The lane's own code-length return loads its
// rate tables. Every stage freezes while hold is high, and the word queue never
// needs the hold for itself.
module cerise_lane #(
  parameter int RATE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        bank_blocks,

  input  logic        u_valid,
  input  logic [13:0] u_coef,
  input  logic        u_first,
  input  logic        u_last,
  input  logic [11:0] u_step,
  input  logic [11:0] u_deadzone,
  input  logic [3:0]  u_shift,
  input  logic [7:0]  u_lambda,
  input  logic        u_rdoq,

  input  logic        cl_valid,
  output logic        cl_ready,
  input  logic [5:0]  cl_data,
  input  logic        cl_last,

  output logic        wr_valid,
  output logic        wr_first,
  output logic        wr_last,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_claim_next,
  output logic        hold_req,
  output logic        load_err
);

  localparam int RUN_BITS = $clog2(RATE_ENTRIES + 1);

  // Quantizer
  logic        q_valid;
  logic        q_first;
  logic        q_last;
  logic        q_negative;
  logic        q_saturated;
  logic [6:0]  q_level;
  logic [11:0] q_error_level;
  logic [12:0] q_error_below;
  logic [13:0] q_magnitude;
  logic [3:0]  q_shift;
  logic [7:0]  q_lambda;
  logic        q_rdoq;

  cerise_quantizer u_quantizer (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .hold          (hold),
    .u_valid       (u_valid),
    .u_coef        (u_coef),
    .u_first       (u_first),
    .u_last        (u_last),
    .u_step        (u_step),
    .u_deadzone    (u_deadzone),
    .u_shift       (u_shift),
    .u_lambda      (u_lambda),
    .u_rdoq        (u_rdoq),
    .q_valid       (q_valid),
    .q_first       (q_first),
    .q_last        (q_last),
    .q_negative    (q_negative),
    .q_saturated   (q_saturated),
    .q_level       (q_level),
    .q_error_level (q_error_level),
    .q_error_below (q_error_below),
    .q_magnitude   (q_magnitude),
    .q_shift       (q_shift),
    .q_lambda      (q_lambda),
    .q_rdoq        (q_rdoq)
  );

  // Distortion
  logic        p_valid;
  logic        p_first;
  logic [6:0]  p_level;
  logic        p_negative;
  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic        d_saturated;
  logic [6:0]  d_level;
  logic [15:0] d_distortion_level;
  logic [15:0] d_distortion_below;
  logic [15:0] d_distortion_zero;
  logic        d_clipped_level;
  logic        d_clipped_below;
  logic        d_clipped_zero;
  logic [7:0]  d_lambda;
  logic        d_rdoq;

  cerise_distortion u_distortion (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .hold               (hold),
    .q_valid            (q_valid),
    .q_first            (q_first),
    .q_last             (q_last),
    .q_negative         (q_negative),
    .q_saturated        (q_saturated),
    .q_level            (q_level),
    .q_error_level      (q_error_level),
    .q_error_below      (q_error_below),
    .q_magnitude        (q_magnitude),
    .q_shift            (q_shift),
    .q_lambda           (q_lambda),
    .q_rdoq             (q_rdoq),
    .p_valid            (p_valid),
    .p_first            (p_first),
    .p_level            (p_level),
    .p_negative         (p_negative),
    .d_valid            (d_valid),
    .d_first            (d_first),
    .d_last             (d_last),
    .d_saturated        (d_saturated),
    .d_level            (d_level),
    .d_distortion_level (d_distortion_level),
    .d_distortion_below (d_distortion_below),
    .d_distortion_zero  (d_distortion_zero),
    .d_clipped_level    (d_clipped_level),
    .d_clipped_below    (d_clipped_below),
    .d_clipped_zero     (d_clipped_zero),
    .d_lambda           (d_lambda),
    .d_rdoq             (d_rdoq)
  );

  // Rate tables
  logic                         swap_at_start;
  logic                         lookup_idle;
  logic                         active_valid;
  logic [RATE_ENTRIES-1:0][6:0] after_value;
  logic [RATE_ENTRIES-1:0][6:0] after_run;
  logic [RATE_ENTRIES-1:0][6:0] run_step;

  cerise_rate_table #(
    .RATE_ENTRIES (RATE_ENTRIES)
  ) u_rate_table (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .cl_valid      (cl_valid),
    .cl_data       (cl_data),
    .cl_last       (cl_last),
    .cl_ready      (cl_ready),
    .load_err      (load_err),
    .bank_blocks   (bank_blocks),
    .swap_at_start (swap_at_start),
    .lookup_idle   (lookup_idle),
    .active_valid  (active_valid),
    .after_value   (after_value),
    .after_run     (after_run),
    .run_step      (run_step)
  );

  // Rate lookup
  logic [RUN_BITS-1:0] run;
  logic [RUN_BITS-1:0] run_plus;
  logic [RUN_BITS-1:0] run_plus_two;
  logic                b_valid;
  logic                b_first;
  logic                b_last;
  logic [2:0]          b_node_valid;
  logic [2:0]          b_clipped;
  logic [17:0]         b_value_level;
  logic [17:0]         b_value_below;
  logic [17:0]         b_value_zero;
  logic [15:0]         b_delta_level;
  logic [15:0]         b_delta_below;
  logic [15:0]         b_delta_restart;
  logic [15:0]         b_delta_two;
  logic [15:0]         b_delta_extend;
  logic [1:0]          b_ahead;
  logic [7:0]          b_signed_level;
  logic [7:0]          b_lambda;

  cerise_rate_lookup #(
    .RATE_ENTRIES (RATE_ENTRIES)
  ) u_rate_lookup (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .hold               (hold),
    .p_valid            (p_valid),
    .p_first            (p_first),
    .p_level            (p_level),
    .p_negative         (p_negative),
    .d_valid            (d_valid),
    .d_first            (d_first),
    .d_last             (d_last),
    .d_saturated        (d_saturated),
    .d_level            (d_level),
    .d_distortion_level (d_distortion_level),
    .d_distortion_below (d_distortion_below),
    .d_distortion_zero  (d_distortion_zero),
    .d_clipped_level    (d_clipped_level),
    .d_clipped_below    (d_clipped_below),
    .d_clipped_zero     (d_clipped_zero),
    .d_lambda           (d_lambda),
    .d_rdoq             (d_rdoq),
    .active_valid       (active_valid),
    .after_value        (after_value),
    .after_run          (after_run),
    .run_step           (run_step),
    .swap_at_start      (swap_at_start),
    .lookup_idle        (lookup_idle),
    .run                (run),
    .run_plus           (run_plus),
    .run_plus_two       (run_plus_two),
    .b_valid            (b_valid),
    .b_first            (b_first),
    .b_last             (b_last),
    .b_node_valid       (b_node_valid),
    .b_clipped          (b_clipped),
    .b_value_level      (b_value_level),
    .b_value_below      (b_value_below),
    .b_value_zero       (b_value_zero),
    .b_delta_level      (b_delta_level),
    .b_delta_below      (b_delta_below),
    .b_delta_restart    (b_delta_restart),
    .b_delta_two        (b_delta_two),
    .b_delta_extend     (b_delta_extend),
    .b_ahead            (b_ahead),
    .b_signed_level     (b_signed_level),
    .b_lambda           (b_lambda)
  );

  // Trellis
  logic [2:0][2:0] select;
  logic [2:0]      best;

  cerise_trellis #(
    .RATE_ENTRIES (RATE_ENTRIES)
  ) u_trellis (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .hold            (hold),
    .b_valid         (b_valid),
    .b_first         (b_first),
    .b_node_valid    (b_node_valid),
    .b_clipped       (b_clipped),
    .b_value_level   (b_value_level),
    .b_value_below   (b_value_below),
    .b_value_zero    (b_value_zero),
    .b_delta_level   (b_delta_level),
    .b_delta_below   (b_delta_below),
    .b_delta_restart (b_delta_restart),
    .b_delta_two     (b_delta_two),
    .b_delta_extend  (b_delta_extend),
    .b_ahead         (b_ahead),
    .b_lambda        (b_lambda),
    .run             (run),
    .run_plus        (run_plus),
    .run_plus_two    (run_plus_two),
    .select          (select),
    .best            (best)
  );

  // Traceback and commit
  cerise_traceback u_traceback (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .hold           (hold),
    .b_valid        (b_valid),
    .b_first        (b_first),
    .b_last         (b_last),
    .b_signed_level (b_signed_level),
    .select         (select),
    .best           (best),
    .wr_valid       (wr_valid),
    .wr_first       (wr_first),
    .wr_last        (wr_last),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_claim_next  (wr_claim_next)
  );

  // The word queue takes every close that units arriving one a cycle can bring,
  // so the lane never asks for the hold
  assign hold_req = 1'b0;

endmodule
