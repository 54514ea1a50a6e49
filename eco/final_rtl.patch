Final revision: activity-adaptive distortion weighting. Applied by make final-rtl to a copy of rtl/.

diff -ruN a/rtl/cerise_ahb_slave.sv b/rtl/cerise_ahb_slave.sv
--- a/rtl/cerise_ahb_slave.sv
+++ b/rtl/cerise_ahb_slave.sv
@@ -20,13 +20,13 @@
   output logic        ahb_hresp,
   output logic [31:0] ahb_hrdata,
 
-  output logic [68:0] fields,
+  output logic [69:0] fields,
   output logic        commit,
   input  logic        pending,
   input  logic [16:0] status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43524401;
+  localparam logic [31:0] ID_VALUE = 32'h43524402;
 
   localparam logic [3:0] ID       = 4'd0;
   localparam logic [3:0] CONTROL  = 4'd1;
@@ -98,6 +98,7 @@
 
   // Register file
   logic        rdoq_enable;
+  logic        weight_enable;
   logic [11:0] step_y;
   logic [11:0] step_u;
   logic [11:0] step_v;
@@ -117,6 +118,7 @@
 
   always_ff @(posedge field_clk[CONTROL]) begin
     rdoq_enable <= reset | ahb_hwdata[0];
+    weight_enable <= ~reset & ahb_hwdata[1];
   end
 
   always_ff @(posedge field_clk[STEP_Y]) begin
@@ -143,7 +145,7 @@
     dshift <= reset ? 12'h444 : ahb_hwdata[11:0];
   end
 
-  assign fields = {rdoq_enable, step_y, step_u, step_v, deadzone, lambda, dshift};
+  assign fields = {weight_enable, rdoq_enable, step_y, step_u, step_v, deadzone, lambda, dshift};
 
   // Read select
   // The read data register is loaded at the end of the address phase, the
@@ -154,7 +156,7 @@
   always_comb begin
     case (start_index)
       ID:       read_value = ID_VALUE;
-      CONTROL:  read_value = {31'd0, write_strobe[CONTROL] ? ahb_hwdata[0] : rdoq_enable};
+      CONTROL:  read_value = {30'd0, write_strobe[CONTROL] ? ahb_hwdata[1:0] : {weight_enable, rdoq_enable}};
       STEP_Y:   read_value = {20'd0, write_strobe[STEP_Y] ? ahb_hwdata[11:0] : step_y};
       STEP_U:   read_value = {20'd0, write_strobe[STEP_U] ? ahb_hwdata[11:0] : step_u};
       STEP_V:   read_value = {20'd0, write_strobe[STEP_V] ? ahb_hwdata[11:0] : step_v};
diff -ruN a/rtl/cerise_config_receive.sv b/rtl/cerise_config_receive.sv
--- a/rtl/cerise_config_receive.sv
+++ b/rtl/cerise_config_receive.sv
@@ -9,7 +9,7 @@
   input  logic        test_enable,
 
   input  logic        request,
-  input  logic [68:0] transfer_word,
+  input  logic [69:0] transfer_word,
   output logic        acknowledge,
   output logic        word_needed,
 
@@ -22,7 +22,7 @@
   input  logic [3:0]  load_err,
   output logic        word_received,
   output logic        held,
-  output logic [68:0] held_word
+  output logic [69:0] held_word
 );
 
   localparam logic [1:0] IDLE    = 2'd0;
diff -ruN a/rtl/cerise_config_send.sv b/rtl/cerise_config_send.sv
--- a/rtl/cerise_config_send.sv
+++ b/rtl/cerise_config_send.sv
@@ -9,10 +9,10 @@
   input  logic        test_enable,
 
   input  logic        commit,
-  input  logic [68:0] fields,
+  input  logic [69:0] fields,
 
   output logic        request,
-  output logic [68:0] transfer_word,
+  output logic [69:0] transfer_word,
   input  logic        acknowledge,
   input  logic        word_needed,
 
@@ -24,7 +24,7 @@
   output logic [16:0] status
 );
 
-  localparam logic [68:0] DEFAULT_WORD = {1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};
+  localparam logic [69:0] DEFAULT_WORD = {1'b0, 1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};
 
   // Synchronizers
   logic acknowledge_sync;
@@ -51,7 +51,7 @@
 
   // Committed word
   logic        committed_clk;
-  logic [68:0] committed_word;
+  logic [69:0] committed_word;
 
   cerise_clock_gate u_committed_gate (
     .clk         (hclk),
diff -ruN a/rtl/cerise_distortion.sv b/rtl/cerise_distortion.sv
--- a/rtl/cerise_distortion.sv
+++ b/rtl/cerise_distortion.sv
@@ -2,7 +2,8 @@
 // high and a low half of seven bits, so the first cycle forms three small
 // products per square and the second adds them, applies the tile's distortion
 // shift and saturates at 65535. A saturated quotient saturates the distortion
-// of L whatever its remainder.
+// of L whatever its remainder. The unit's distortion weight and sign pass
+// through to the weighting stage that follows.
 module cerise_distortion (
   input  logic        clk,
   input  logic        reset,
@@ -21,11 +22,7 @@
   input  logic [3:0]  q_shift,
   input  logic [7:0]  q_lambda,
   input  logic        q_rdoq,
-
-  output logic        p_valid,
-  output logic        p_first,
-  output logic [6:0]  p_level,
-  output logic        p_negative,
+  input  logic [3:0]  q_weight,
 
   output logic        d_valid,
   output logic        d_first,
@@ -39,7 +36,9 @@
   output logic        d_clipped_below,
   output logic        d_clipped_zero,
   output logic [7:0]  d_lambda,
-  output logic        d_rdoq
+  output logic        d_rdoq,
+  output logic        d_negative,
+  output logic [3:0]  d_weight
 );
 
   // Products of the high and low halves: high * high, high * low, low * low
@@ -71,6 +70,8 @@
   logic scale_clock;
   logic product_copy_clock;
   logic scale_copy_clock;
+  logic p_valid;
+  logic p_first;
 
   assign product_advance = !hold && q_valid;
   assign scale_advance = !hold && p_valid;
@@ -125,8 +126,11 @@
   logic [41:0] products_level;
   logic [41:0] products_below;
   logic [41:0] products_zero;
+  logic [6:0]  p_level;
+  logic        p_negative;
   logic        p_last;
   logic        p_saturated;
+  logic [3:0]  p_weight;
   logic [3:0]  p_shift;
   logic [7:0]  p_lambda;
   logic        p_rdoq;
@@ -140,6 +144,7 @@
     p_saturated <= q_saturated;
     p_first <= q_first;
     p_last <= q_last;
+    p_weight <= q_weight;
   end
 
   always_ff @(posedge product_copy_clock) begin
@@ -168,6 +173,8 @@
     d_saturated <= p_saturated;
     d_first <= p_first;
     d_last <= p_last;
+    d_negative <= p_negative;
+    d_weight <= p_weight;
   end
 
   always_ff @(posedge scale_copy_clock) begin
diff -ruN a/rtl/cerise_input.sv b/rtl/cerise_input.sv
--- a/rtl/cerise_input.sv
+++ b/rtl/cerise_input.sv
@@ -2,7 +2,9 @@
 // lanes. Framing is tracked once for all lanes on the registered port signals.
 // A tile's first unit takes its parameters from the applied configuration, or
 // from the held word when the tile is a frame start, and each lane gets its
-// own relay copy, which is placed by that lane's column.
+// own relay copy, which is placed by that lane's column. The distortion weight
+// of each unit is formed here from the A coefficients of this unit and the one
+// before, because only here are all four layers together.
 module cerise_input (
   input  logic             clk,
   input  logic             reset,
@@ -23,7 +25,7 @@
 
   input  logic             word_received,
   input  logic             held,
-  input  logic [68:0]      held_word,
+  input  logic [69:0]      held_word,
   output logic             apply,
   output logic [3:0]       frame_err,
 
@@ -35,10 +37,11 @@
   output logic [3:0][11:0] u_deadzone,
   output logic [3:0][3:0]  u_shift,
   output logic [3:0][7:0]  u_lambda,
-  output logic [3:0]       u_rdoq
+  output logic [3:0]       u_rdoq,
+  output logic [3:0][3:0]  u_weight
 );
 
-  localparam logic [68:0] DEFAULT_WORD = {1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};
+  localparam logic [69:0] DEFAULT_WORD = {1'b0, 1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};
 
   // Ready
   logic ready;
@@ -141,7 +144,7 @@
 
   // Applied configuration
   logic        applied_clk;
-  logic [68:0] applied_word;
+  logic [69:0] applied_word;
 
   cerise_clock_gate u_applied_gate (
     .clk         (clk),
@@ -159,7 +162,7 @@
   end
 
   // Tile parameters
-  logic [68:0] tile_word;
+  logic [69:0] tile_word;
   logic [11:0] step_selected;
   logic [11:0] tile_step;
   logic [3:0]  tile_shift;
@@ -184,6 +187,54 @@
 
   assign tile_step = step_selected == 12'd0 ? 12'd1 : step_selected;
 
+  // Distortion weight
+  // A tile's first unit has no predecessor, so its activity is its own A
+  // magnitude alone.
+  function automatic logic [13:0] magnitude(input logic [13:0] value);
+    return value[13] ? 14'(-value) : value;
+  endfunction
+
+  logic        tile_weighting;
+  logic        weighting;
+  logic        activity_clk;
+  logic [13:0] previous_magnitude_a;
+  logic [14:0] activity;
+  logic [6:0]  activity_step;
+  logic [3:0]  unit_weight;
+
+  assign activity = {1'b0, magnitude(port_coef[0])} + (first ? 15'd0 : {1'b0, previous_magnitude_a});
+  assign activity_step = activity[14:8];
+  assign weighting = first ? tile_word[69] : tile_weighting;
+
+  always_comb begin
+    if (~weighting) begin
+      unit_weight = 4'd8;
+    end else if (activity_step >= 7'd11) begin
+      unit_weight = 4'd4;
+    end else begin
+      unit_weight = 4'd15 - activity_step[3:0];
+    end
+  end
+
+  cerise_clock_gate u_activity_gate (
+    .clk         (clk),
+    .enable      (advance | reset),
+    .test_enable (test_enable),
+    .gated_clk   (activity_clk)
+  );
+
+  always_ff @(posedge activity_clk) begin
+    previous_magnitude_a <= magnitude(port_coef[0]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tile_weighting <= 1'b0;
+    end else if (advance & first) begin
+      tile_weighting <= tile_word[69];
+    end
+  end
+
   // Relay, one copy per lane
   // Each copy is placed by its own lane's column, so keep stops synthesis
   // from merging the four copies into one.
@@ -193,6 +244,7 @@
     logic        unit_last;
     logic        coef_clk;
     logic [13:0] coef;
+    logic [3:0]  weight;
     logic        parameter_clk;
     logic [11:0] step;
     logic [11:0] deadzone;
@@ -220,8 +272,10 @@
       .gated_clk   (coef_clk)
     );
 
+    (* keep *)
     always_ff @(posedge coef_clk) begin
       coef <= port_coef[lane];
+      weight <= unit_weight;
     end
 
     cerise_clock_gate u_parameter_gate (
@@ -249,6 +303,7 @@
     assign u_shift[lane] = shift;
     assign u_lambda[lane] = lambda;
     assign u_rdoq[lane] = rdoq;
+    assign u_weight[lane] = weight;
   end
 
 endmodule
diff -ruN a/rtl/cerise_lane.sv b/rtl/cerise_lane.sv
--- a/rtl/cerise_lane.sv
+++ b/rtl/cerise_lane.sv
@@ -1,9 +1,9 @@
 // One lane of the quantizer, from the relay register to the words of its plane
-// bank. A unit passes the quantizer (3 cycles), the distortion (2), the rate
-// lookup (2), the trellis (1) and the decision register (1), and its level
-// leaves in a word 31 units later. The lane's own code-length return loads its
-// rate tables. Every stage freezes while hold is high, and the word queue never
-// needs the hold for itself.
+// bank. A unit passes the quantizer (3 cycles), the distortion (2), the
+// weighting (1), the rate lookup (2), the trellis (1) and the decision register
+// (1), and its level leaves in a word 31 units later. The lane's own
+// code-length return loads its rate tables. Every stage freezes while hold is
+// high, and the word queue never needs the hold for itself.
 module cerise_lane #(
   parameter int RATE_ENTRIES = 32
 ) (
@@ -22,6 +22,7 @@
   input  logic [3:0]  u_shift,
   input  logic [7:0]  u_lambda,
   input  logic        u_rdoq,
+  input  logic [3:0]  u_weight,
 
   input  logic        cl_valid,
   output logic        cl_ready,
@@ -53,6 +54,7 @@
   logic [3:0]  q_shift;
   logic [7:0]  q_lambda;
   logic        q_rdoq;
+  logic [3:0]  q_weight;
 
   cerise_quantizer u_quantizer (
     .clk           (clk),
@@ -68,6 +70,7 @@
     .u_shift       (u_shift),
     .u_lambda      (u_lambda),
     .u_rdoq        (u_rdoq),
+    .u_weight      (u_weight),
     .q_valid       (q_valid),
     .q_first       (q_first),
     .q_last        (q_last),
@@ -79,14 +82,11 @@
     .q_magnitude   (q_magnitude),
     .q_shift       (q_shift),
     .q_lambda      (q_lambda),
-    .q_rdoq        (q_rdoq)
+    .q_rdoq        (q_rdoq),
+    .q_weight      (q_weight)
   );
 
   // Distortion
-  logic        p_valid;
-  logic        p_first;
-  logic [6:0]  p_level;
-  logic        p_negative;
   logic        d_valid;
   logic        d_first;
   logic        d_last;
@@ -100,6 +100,8 @@
   logic        d_clipped_zero;
   logic [7:0]  d_lambda;
   logic        d_rdoq;
+  logic        d_negative;
+  logic [3:0]  d_weight;
 
   cerise_distortion u_distortion (
     .clk                (clk),
@@ -118,10 +120,7 @@
     .q_shift            (q_shift),
     .q_lambda           (q_lambda),
     .q_rdoq             (q_rdoq),
-    .p_valid            (p_valid),
-    .p_first            (p_first),
-    .p_level            (p_level),
-    .p_negative         (p_negative),
+    .q_weight           (q_weight),
     .d_valid            (d_valid),
     .d_first            (d_first),
     .d_last             (d_last),
@@ -134,7 +133,58 @@
     .d_clipped_below    (d_clipped_below),
     .d_clipped_zero     (d_clipped_zero),
     .d_lambda           (d_lambda),
-    .d_rdoq             (d_rdoq)
+    .d_rdoq             (d_rdoq),
+    .d_negative         (d_negative),
+    .d_weight           (d_weight)
+  );
+
+  // Weighting
+  logic        w_valid;
+  logic        w_first;
+  logic        w_last;
+  logic        w_saturated;
+  logic [6:0]  w_level;
+  logic [15:0] w_distortion_level;
+  logic [15:0] w_distortion_below;
+  logic [15:0] w_distortion_zero;
+  logic        w_clipped_level;
+  logic        w_clipped_below;
+  logic        w_clipped_zero;
+  logic [7:0]  w_lambda;
+  logic        w_rdoq;
+
+  cerise_weighting u_weighting (
+    .clk                (clk),
+    .reset              (reset),
+    .test_enable        (test_enable),
+    .hold               (hold),
+    .d_valid            (d_valid),
+    .d_first            (d_first),
+    .d_last             (d_last),
+    .d_saturated        (d_saturated),
+    .d_level            (d_level),
+    .d_distortion_level (d_distortion_level),
+    .d_distortion_below (d_distortion_below),
+    .d_distortion_zero  (d_distortion_zero),
+    .d_clipped_level    (d_clipped_level),
+    .d_clipped_below    (d_clipped_below),
+    .d_clipped_zero     (d_clipped_zero),
+    .d_weight           (d_weight),
+    .d_lambda           (d_lambda),
+    .d_rdoq             (d_rdoq),
+    .w_valid            (w_valid),
+    .w_first            (w_first),
+    .w_last             (w_last),
+    .w_saturated        (w_saturated),
+    .w_level            (w_level),
+    .w_distortion_level (w_distortion_level),
+    .w_distortion_below (w_distortion_below),
+    .w_distortion_zero  (w_distortion_zero),
+    .w_clipped_level    (w_clipped_level),
+    .w_clipped_below    (w_clipped_below),
+    .w_clipped_zero     (w_clipped_zero),
+    .w_lambda           (w_lambda),
+    .w_rdoq             (w_rdoq)
   );
 
   // Rate tables
@@ -193,23 +243,23 @@
     .reset              (reset),
     .test_enable        (test_enable),
     .hold               (hold),
-    .p_valid            (p_valid),
-    .p_first            (p_first),
-    .p_level            (p_level),
-    .p_negative         (p_negative),
-    .d_valid            (d_valid),
-    .d_first            (d_first),
-    .d_last             (d_last),
-    .d_saturated        (d_saturated),
-    .d_level            (d_level),
-    .d_distortion_level (d_distortion_level),
-    .d_distortion_below (d_distortion_below),
-    .d_distortion_zero  (d_distortion_zero),
-    .d_clipped_level    (d_clipped_level),
-    .d_clipped_below    (d_clipped_below),
-    .d_clipped_zero     (d_clipped_zero),
-    .d_lambda           (d_lambda),
-    .d_rdoq             (d_rdoq),
+    .p_valid            (d_valid),
+    .p_first            (d_first),
+    .p_level            (d_level),
+    .p_negative         (d_negative),
+    .d_valid            (w_valid),
+    .d_first            (w_first),
+    .d_last             (w_last),
+    .d_saturated        (w_saturated),
+    .d_level            (w_level),
+    .d_distortion_level (w_distortion_level),
+    .d_distortion_below (w_distortion_below),
+    .d_distortion_zero  (w_distortion_zero),
+    .d_clipped_level    (w_clipped_level),
+    .d_clipped_below    (w_clipped_below),
+    .d_clipped_zero     (w_clipped_zero),
+    .d_lambda           (w_lambda),
+    .d_rdoq             (w_rdoq),
     .active_valid       (active_valid),
     .after_value        (after_value),
     .after_run          (after_run),
diff -ruN a/rtl/cerise_quantizer.sv b/rtl/cerise_quantizer.sv
--- a/rtl/cerise_quantizer.sv
+++ b/rtl/cerise_quantizer.sv
@@ -4,6 +4,7 @@
 // radix-4 steps that compare against one, two and three step widths at once.
 // The final remainder gives the errors of L and L - 1 without a multiplier, and
 // each stage keeps its own copy of the tile's parameters from its first unit.
+// The unit's distortion weight passes through beside its remainder.
 module cerise_quantizer (
   input  logic        clk,
   input  logic        reset,
@@ -19,6 +20,7 @@
   input  logic [3:0]  u_shift,
   input  logic [7:0]  u_lambda,
   input  logic        u_rdoq,
+  input  logic [3:0]  u_weight,
 
   output logic        q_valid,
   output logic        q_first,
@@ -31,7 +33,8 @@
   output logic [13:0] q_magnitude,
   output logic [3:0]  q_shift,
   output logic [7:0]  q_lambda,
-  output logic        q_rdoq
+  output logic        q_rdoq,
+  output logic [3:0]  q_weight
 );
 
   // Quotient bit 6 and the remainder after it
@@ -213,6 +216,7 @@
   logic [13:0] stage1_magnitude;
   logic        stage1_negative;
   logic        stage1_last;
+  logic [3:0]  stage1_weight;
 
   always_ff @(posedge stage1_clock) begin
     stage1_remainder <= after_bit6[13:0];
@@ -222,6 +226,7 @@
     stage1_negative <= negative;
     stage1_first <= u_first;
     stage1_last <= u_last;
+    stage1_weight <= u_weight;
   end
 
   // Quotient bits 5 to 2
@@ -238,6 +243,7 @@
   logic [13:0] stage2_magnitude;
   logic        stage2_negative;
   logic        stage2_last;
+  logic [3:0]  stage2_weight;
   logic [11:0] stage2_step;
   logic [13:0] stage2_triple;
   logic [3:0]  stage2_shift;
@@ -252,6 +258,7 @@
     stage2_negative <= stage1_negative;
     stage2_first <= stage1_first;
     stage2_last <= stage1_last;
+    stage2_weight <= stage1_weight;
   end
 
   always_ff @(posedge stage2_copy_clock) begin
@@ -295,6 +302,7 @@
     q_negative <= stage2_negative;
     q_first <= stage2_first;
     q_last <= stage2_last;
+    q_weight <= stage2_weight;
   end
 
   always_ff @(posedge stage3_copy_clock) begin
diff -ruN a/rtl/cerise_rate_lookup.sv b/rtl/cerise_rate_lookup.sv
--- a/rtl/cerise_rate_lookup.sv
+++ b/rtl/cerise_rate_lookup.sv
@@ -107,7 +107,7 @@
     .gated_clk   (product_clock)
   );
 
-  // Table indices and signed level, beside the last distortion stage. A level
+  // Table indices and signed level, beside the weighting stage. A level
   // of 0 or 1 wraps to a large offset and takes the last entry, which only a
   // candidate that is not in play reads.
   logic [INDEX_BITS-1:0] index_level;
diff -ruN a/rtl/cerise_rdoq.sv b/rtl/cerise_rdoq.sv
--- a/rtl/cerise_rdoq.sv
+++ b/rtl/cerise_rdoq.sv
@@ -122,12 +122,12 @@
   end
 
   // Configuration crossing
-  logic [68:0] fields;
+  logic [69:0] fields;
   logic        commit;
   logic        pending;
   logic [16:0] status;
   logic        request;
-  logic [68:0] transfer_word;
+  logic [69:0] transfer_word;
   logic        acknowledge;
   logic        word_needed;
   logic        status_request;
@@ -138,7 +138,7 @@
   logic [3:0]  load_err;
   logic        word_received;
   logic        held;
-  logic [68:0] held_word;
+  logic [69:0] held_word;
 
   cerise_ahb_slave u_ahb (
     .hclk          (hclk),
@@ -209,6 +209,7 @@
   logic [3:0][3:0]  u_shift;
   logic [3:0][7:0]  u_lambda;
   logic [3:0]       u_rdoq;
+  logic [3:0][3:0]  u_weight;
 
   cerise_input u_input (
     .clk           (clk),
@@ -239,7 +240,8 @@
     .u_deadzone    (u_deadzone),
     .u_shift       (u_shift),
     .u_lambda      (u_lambda),
-    .u_rdoq        (u_rdoq)
+    .u_rdoq        (u_rdoq),
+    .u_weight      (u_weight)
   );
 
   // Lanes and banks
@@ -281,6 +283,7 @@
     .u_shift       (u_shift[0]),
     .u_lambda      (u_lambda[0]),
     .u_rdoq        (u_rdoq[0]),
+    .u_weight      (u_weight[0]),
     .cl_valid      (cl_valid[0]),
     .cl_ready      (cl_ready[0]),
     .cl_data       (cl_data[0]),
@@ -310,6 +313,7 @@
     .u_shift       (u_shift[1]),
     .u_lambda      (u_lambda[1]),
     .u_rdoq        (u_rdoq[1]),
+    .u_weight      (u_weight[1]),
     .cl_valid      (cl_valid[1]),
     .cl_ready      (cl_ready[1]),
     .cl_data       (cl_data[1]),
@@ -339,6 +343,7 @@
     .u_shift       (u_shift[2]),
     .u_lambda      (u_lambda[2]),
     .u_rdoq        (u_rdoq[2]),
+    .u_weight      (u_weight[2]),
     .cl_valid      (cl_valid[2]),
     .cl_ready      (cl_ready[2]),
     .cl_data       (cl_data[2]),
@@ -368,6 +373,7 @@
     .u_shift       (u_shift[3]),
     .u_lambda      (u_lambda[3]),
     .u_rdoq        (u_rdoq[3]),
+    .u_weight      (u_weight[3]),
     .cl_valid      (cl_valid[3]),
     .cl_ready      (cl_ready[3]),
     .cl_data       (cl_data[3]),
diff -ruN a/rtl/cerise_weighting.sv b/rtl/cerise_weighting.sv
--- /dev/null
+++ b/rtl/cerise_weighting.sv
@@ -0,0 +1,118 @@
+// Activity weighting of one lane's three distortions, one cycle after the
+// distortion. Each distortion is multiplied by the unit's 4-bit weight and
+// divided by eight. A result over 65535 clips and counts as saturated, as does
+// one whose distortion was saturated already, so a weight of 8 passes every
+// distortion and its flag through unchanged.
+module cerise_weighting (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        test_enable,
+  input  logic        hold,
+
+  input  logic        d_valid,
+  input  logic        d_first,
+  input  logic        d_last,
+  input  logic        d_saturated,
+  input  logic [6:0]  d_level,
+  input  logic [15:0] d_distortion_level,
+  input  logic [15:0] d_distortion_below,
+  input  logic [15:0] d_distortion_zero,
+  input  logic        d_clipped_level,
+  input  logic        d_clipped_below,
+  input  logic        d_clipped_zero,
+  input  logic [3:0]  d_weight,
+  input  logic [7:0]  d_lambda,
+  input  logic        d_rdoq,
+
+  output logic        w_valid,
+  output logic        w_first,
+  output logic        w_last,
+  output logic        w_saturated,
+  output logic [6:0]  w_level,
+  output logic [15:0] w_distortion_level,
+  output logic [15:0] w_distortion_below,
+  output logic [15:0] w_distortion_zero,
+  output logic        w_clipped_level,
+  output logic        w_clipped_below,
+  output logic        w_clipped_zero,
+  output logic [7:0]  w_lambda,
+  output logic        w_rdoq
+);
+
+  // Weighted distortion: clip flag and value
+  function automatic logic [16:0] weighted(input logic [15:0] distortion, input logic clipped,
+                                           input logic [3:0] weight);
+    logic [19:0] product;
+    product = 20'(distortion) * 20'(weight);
+    if (product[19]) begin
+      return {1'b1, 16'hffff};
+    end
+    return {clipped, product[18:3]};
+  endfunction
+
+  // Clocks
+  logic advance;
+  logic control_clock;
+  logic weight_clock;
+  logic weight_copy_clock;
+
+  assign advance = !hold && d_valid;
+
+  cerise_clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (!hold || reset),
+    .test_enable (test_enable),
+    .gated_clk   (control_clock)
+  );
+
+  cerise_clock_gate u_weight_gate (
+    .clk         (clk),
+    .enable      (advance || reset),
+    .test_enable (test_enable),
+    .gated_clk   (weight_clock)
+  );
+
+  cerise_clock_gate u_weight_copy_gate (
+    .clk         (clk),
+    .enable      ((advance && d_first) || reset),
+    .test_enable (test_enable),
+    .gated_clk   (weight_copy_clock)
+  );
+
+  // Valid bit
+  always_ff @(posedge control_clock) begin
+    if (reset) begin
+      w_valid <= 1'b0;
+    end else begin
+      w_valid <= d_valid;
+    end
+  end
+
+  // Weighted distortions
+  logic [16:0] weighted_level;
+  logic [16:0] weighted_below;
+  logic [16:0] weighted_zero;
+
+  assign weighted_level = weighted(d_distortion_level, d_clipped_level, d_weight);
+  assign weighted_below = weighted(d_distortion_below, d_clipped_below, d_weight);
+  assign weighted_zero = weighted(d_distortion_zero, d_clipped_zero, d_weight);
+
+  always_ff @(posedge weight_clock) begin
+    w_distortion_level <= weighted_level[15:0];
+    w_clipped_level <= weighted_level[16];
+    w_distortion_below <= weighted_below[15:0];
+    w_clipped_below <= weighted_below[16];
+    w_distortion_zero <= weighted_zero[15:0];
+    w_clipped_zero <= weighted_zero[16];
+    w_level <= d_level;
+    w_saturated <= d_saturated;
+    w_first <= d_first;
+    w_last <= d_last;
+  end
+
+  always_ff @(posedge weight_copy_clock) begin
+    w_lambda <= d_lambda;
+    w_rdoq <= d_rdoq;
+  end
+
+endmodule
