// Sending side of the register crossing, on hclk. A commit copies the fields
// into the committed word, which is loaded into the transfer register and
// announced by a request toggle once no transfer is in flight. The word is
// sent again while clk raises word needed, and once after an hclk reset.
// Status words from clk are captured here with their own toggle pair.
module cerise_config_send (
  input  logic        hclk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        commit,
  input  logic [68:0] fields,

  output logic        request,
  output logic [68:0] transfer_word,
  input  logic        acknowledge,
  input  logic        word_needed,

  input  logic        status_request,
  input  logic [16:0] status_word,
  output logic        status_acknowledge,

  output logic        pending,
  output logic [16:0] status
);

  localparam logic [68:0] DEFAULT_WORD = {1'b1, 12'd32, 12'd32, 12'd32, 12'd16, 8'd16, 12'h444};

  // Synchronizers
  logic acknowledge_sync;
  logic word_needed_sync;
  logic status_request_sync;

  cerise_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  cerise_sync u_word_needed_sync (
    .clk      (hclk),
    .data_in  (word_needed),
    .data_out (word_needed_sync)
  );

  cerise_sync u_status_request_sync (
    .clk      (hclk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // Committed word
  logic        committed_clk;
  logic [68:0] committed_word;

  cerise_clock_gate u_committed_gate (
    .clk         (hclk),
    .enable      (commit | reset),
    .test_enable (test_enable),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (reset) begin
      committed_word <= DEFAULT_WORD;
    end else begin
      committed_word <= fields;
    end
  end

  // Launch
  // An hclk reset leaves a word queued, so the default word goes out once
  // the reset ends.
  logic busy;
  logic queued;
  logic launch;
  logic transfer_clk;

  assign busy = request != acknowledge_sync;
  assign launch = ~reset & ~busy & (queued | word_needed_sync);

  always_ff @(posedge hclk) begin
    if (reset) begin
      queued <= 1'b1;
      request <= 1'b0;
    end else begin
      queued <= commit | (queued & ~launch);
      if (launch) begin
        request <= ~request;
      end
    end
  end

  // The transfer register has no reset and its gate does not open in reset,
  // so a capture under way in clk always reads a whole word.
  cerise_clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_word <= committed_word;
  end

  // Status capture
  logic        status_take;
  logic        status_valid;
  logic        status_clk;
  logic [16:0] status_capture;

  assign status_take = ~reset & status_request_sync != status_acknowledge;

  cerise_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_take),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_capture <= status_word;
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      status_acknowledge <= 1'b0;
      status_valid <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= ~status_acknowledge;
      status_valid <= 1'b1;
    end
  end

  assign status = status_valid ? status_capture : 17'd0;
  assign pending = queued | busy | word_needed_sync | status[0];

endmodule
