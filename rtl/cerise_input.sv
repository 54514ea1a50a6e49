// Input stage: port registers, tile framing, frame start and the relay to the
// lanes. Framing is tracked once for all lanes on the registered port signals.
// A tile's first unit takes its parameters from the applied configuration, or
// from the held word when the tile is a frame start, and each lane gets its
// own relay copy, which is placed by that lane's column.
module cerise_input (
  input  logic             clk,
  input  logic             reset,
  input  logic             sync_reset,
  input  logic             test_enable,
  input  logic             hold,
  input  logic             hold_next,

  input  logic             tu_valid,
  output logic             tu_ready,
  input  logic             tu_tile_start,
  input  logic             tu_last,
  input  logic [1:0]       tu_comp,
  input  logic [13:0]      tu_a,
  input  logic [13:0]      tu_h,
  input  logic [13:0]      tu_v,
  input  logic [13:0]      tu_d,

  input  logic             word_received,
  input  logic             held,
  input  logic [68:0]      held_word,
  output logic             apply,
  output logic [3:0]       frame_err,

  output logic [3:0]       u_valid,
  output logic [3:0][13:0] u_coef,
  output logic [3:0]       u_first,
  output logic [3:0]       u_last,
  output logic [3:0][11:0] u_step,
  output logic [3:0][11:0] u_deadzone,
  output logic [3:0][3:0]  u_shift,
  output logic [3:0][7:0]  u_lambda,
  output logic [3:0]       u_rdoq
);

  localparam logic [68:0] DEFAULT_WORD = {1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};

  // Ready
  logic ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= word_received & ~hold_next;
    end
  end

  assign tu_ready = ready & ~sync_reset;

  // Port registers
  logic             port_valid;
  logic             port_start;
  logic             port_last;
  logic [1:0]       port_comp;
  logic [3:0][13:0] port_coef;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (~hold) begin
      port_valid <= tu_valid & tu_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      port_start <= tu_tile_start;
      port_last <= tu_last;
      port_comp <= tu_comp;
      port_coef <= {tu_d, tu_v, tu_h, tu_a};
    end
  end

  // Framing
  logic        advance;
  logic        tile_open;
  logic [11:0] unit_count;
  logic [11:0] count_next;
  logic        first;
  logic        close;
  logic        long_close;

  assign advance = port_valid & ~hold;
  assign first = port_start | ~tile_open;
  assign long_close = ~first & ~port_last & unit_count == 12'd2047;
  assign close = port_last | long_close;
  assign count_next = first ? 12'd1 : unit_count + 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      unit_count <= 12'd0;
    end else if (advance) begin
      tile_open <= ~close;
      unit_count <= count_next;
    end
  end

  // Framing errors
  logic [3:0] frame_err_set;

  assign frame_err_set[0] = port_start & tile_open;
  assign frame_err_set[1] = ~port_start & ~tile_open;
  assign frame_err_set[2] = long_close;
  assign frame_err_set[3] = (port_start & tile_open & unit_count[5:0] != 6'd0)
                          | (close & count_next[5:0] != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_err <= 4'd0;
    end else if (advance) begin
      frame_err <= frame_err | frame_err_set;
    end
  end

  // Frame start
  logic [1:0] comp;
  logic [1:0] previous_comp;
  logic       tile_seen;
  logic       frame_start;

  assign comp = port_comp == 2'd3 ? 2'd2 : port_comp;
  assign frame_start = first & (~tile_seen | (comp == 2'd0 & previous_comp != 2'd0));
  assign apply = advance & frame_start & held;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_seen <= 1'b0;
      previous_comp <= 2'd0;
    end else if (advance & first) begin
      tile_seen <= 1'b1;
      previous_comp <= comp;
    end
  end

  // Applied configuration
  logic        applied_clk;
  logic [68:0] applied_word;

  cerise_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply | reset),
    .test_enable (test_enable),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (reset) begin
      applied_word <= DEFAULT_WORD;
    end else begin
      applied_word <= held_word;
    end
  end

  // Tile parameters
  logic [68:0] tile_word;
  logic [11:0] step_selected;
  logic [11:0] tile_step;
  logic [3:0]  tile_shift;

  assign tile_word = apply ? held_word : applied_word;

  always_comb begin
    case (comp)
      2'd0:    step_selected = tile_word[67:56];
      2'd1:    step_selected = tile_word[55:44];
      default: step_selected = tile_word[43:32];
    endcase
  end

  always_comb begin
    case (comp)
      2'd0:    tile_shift = tile_word[3:0];
      2'd1:    tile_shift = tile_word[7:4];
      default: tile_shift = tile_word[11:8];
    endcase
  end

  assign tile_step = step_selected == 12'd0 ? 12'd1 : step_selected;

  // Relay, one copy per lane
  // Each copy is placed by its own lane's column, so keep stops synthesis
  // from merging the four copies into one.
  for (genvar lane = 0; lane < 4; lane++) begin : g_relay
    logic        valid;
    logic        unit_first;
    logic        unit_last;
    logic        coef_clk;
    logic [13:0] coef;
    logic        parameter_clk;
    logic [11:0] step;
    logic [11:0] deadzone;
    logic [3:0]  shift;
    logic [7:0]  lambda;
    logic        rdoq;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
        unit_first <= 1'b0;
        unit_last <= 1'b0;
      end else if (~hold) begin
        valid <= port_valid;
        unit_first <= first;
        unit_last <= close;
      end
    end

    cerise_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (advance | reset),
      .test_enable (test_enable),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef <= port_coef[lane];
    end

    cerise_clock_gate u_parameter_gate (
      .clk         (clk),
      .enable      ((advance & first) | reset),
      .test_enable (test_enable),
      .gated_clk   (parameter_clk)
    );

    (* keep *)
    always_ff @(posedge parameter_clk) begin
      step <= tile_step;
      deadzone <= tile_word[31:20];
      shift <= tile_shift;
      lambda <= tile_word[19:12];
      rdoq <= tile_word[68];
    end

    assign u_valid[lane] = valid;
    assign u_first[lane] = unit_first;
    assign u_last[lane] = unit_last;
    assign u_coef[lane] = coef;
    assign u_step[lane] = step;
    assign u_deadzone[lane] = deadzone;
    assign u_shift[lane] = shift;
    assign u_lambda[lane] = lambda;
    assign u_rdoq[lane] = rdoq;
  end

endmodule
