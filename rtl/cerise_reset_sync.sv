// Reset synchronizer: set by the pin, and asserted and released at a clock
// edge by a plain third stage. In scan mode the pin drives the reset directly,
// so the tester controls it.
module cerise_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic early_reset,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Its assertion samples an asynchronous set, with one stage of resolution time
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
  end

  // The same reset one edge earlier
  assign early_reset = second_stage;

  assign reset = scan_mode ? !reset_n : third_stage;

endmodule
