// Reset synchronizer: asynchronous assertion, release after two clock edges.
// In scan mode the pin drives the reset directly, so the tester controls it.
module cerise_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset = scan_mode ? !reset_n : second_stage;

endmodule
