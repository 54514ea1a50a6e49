// Receiving side of the register crossing, on clk. A configuration word is
// captured when the synchronized request toggle differs from our acknowledge,
// and it is held until the input stage applies it at a frame start. The
// acknowledge goes back only after hclk has taken a status word that shows
// the word held. Status crosses the other way with its own toggle pair.
module cerise_config_receive (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        request,
  input  logic [68:0] transfer_word,
  output logic        acknowledge,
  output logic        word_needed,

  output logic        status_request,
  output logic [16:0] status_word,
  input  logic        status_acknowledge,

  input  logic        apply,
  input  logic [3:0]  frame_err,
  input  logic [3:0]  load_err,
  output logic        word_received,
  output logic        held,
  output logic [68:0] held_word
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] SEND    = 2'd1;
  localparam logic [1:0] CONFIRM = 2'd2;

  // Synchronizers
  logic request_sync;
  logic status_acknowledge_sync;

  cerise_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  cerise_sync u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Capture
  logic [1:0] state;
  logic       request_pending;
  logic       capture;
  logic       capture_clk;

  assign request_pending = request_sync != acknowledge;
  assign capture = ~reset & state == IDLE & request_pending;

  // The capture register has no reset and its gate does not open in reset, so
  // it only ever takes the transfer register while hclk holds it stable.
  cerise_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_word <= transfer_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      word_received <= 1'b0;
      word_needed <= 1'b1;
    end else if (capture) begin
      held <= 1'b1;
      word_received <= 1'b1;
      word_needed <= 1'b0;
    end else if (apply) begin
      held <= 1'b0;
    end
  end

  // Applied count
  logic [7:0] applied_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      applied_count <= 8'd0;
    end else if (apply) begin
      applied_count <= applied_count + 8'd1;
    end
  end

  // Status transfer
  logic [16:0] status_now;
  logic        status_idle;
  logic        status_dirty;
  logic        status_launch;
  logic        status_clk;

  assign status_now = {applied_count, frame_err, load_err, held};
  assign status_idle = status_acknowledge_sync == status_request;
  assign status_launch = ~reset & status_idle
                       & (state == SEND | status_dirty | status_now != status_word);

  cerise_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_launch),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word <= status_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      status_dirty <= 1'b1;
    end else if (status_launch) begin
      status_request <= ~status_request;
      status_dirty <= 1'b0;
    end
  end

  // Acknowledge
  // In reset every request is acknowledged and not captured, so hclk keeps
  // resending its committed word and the one in flight at the release is
  // recent. A request that falls back to our acknowledge while we wait was
  // withdrawn by an hclk reset. The held word is still whole, but it is not
  // acknowledged, so the next request is captured as a new word.
  logic withdrawn;
  logic withdrawn_now;

  assign withdrawn_now = withdrawn | ~request_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      acknowledge <= request_sync;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (capture) begin
            state <= SEND;
          end
        end
        SEND: begin
          withdrawn <= withdrawn_now;
          if (status_launch) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          withdrawn <= withdrawn_now;
          if (status_idle) begin
            state <= IDLE;
            if (~withdrawn_now) begin
              acknowledge <= ~acknowledge;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
