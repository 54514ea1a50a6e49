// Transform source: offers the queued units at the configured load
module cerise_tb_source (
  input  logic        clk,
  output logic        tu_valid,
  input  logic        tu_ready,
  output logic        tu_tile_start,
  output logic        tu_last,
  output logic [1:0]  tu_comp,
  output logic [13:0] tu_a,
  output logic [13:0] tu_h,
  output logic [13:0] tu_v,
  output logic [13:0] tu_d
);

  timeunit 1ns;
  timeprecision 1ps;

  import cerise_tb_pkg::*;

  int accumulator;

  initial begin
    tu_valid = 1'b0;
    tu_tile_start = 1'b0;
    tu_last = 1'b0;
    tu_comp = '0;
    tu_a = '0;
    tu_h = '0;
    tu_v = '0;
    tu_d = '0;
    accumulator = 0;
  end

  task automatic drive(unit_t unit);
    tu_valid <= 1'b1;
    tu_tile_start <= unit.start;
    tu_last <= unit.last;
    tu_comp <= 2'(unit.component);
    tu_a <= 14'(unit.coefficient[0]);
    tu_h <= 14'(unit.coefficient[1]);
    tu_v <= 14'(unit.coefficient[2]);
    tu_d <= 14'(unit.coefficient[3]);
  endtask

  // Puts the first queued unit on the port before the next clock edge
  task automatic offer_now();
    if (unit_queue.size() > 0) drive(unit_queue[0]);
  endtask

  always @(posedge clk) begin
    if (source_flush) begin
      source_flush = 0;
      accumulator = 0;
      tu_valid <= 1'b0;
    end else begin
      if (tu_valid && tu_ready && unit_queue.size() > 0) void'(unit_queue.pop_front());
      if (unit_queue.size() == 0) tu_valid <= 1'b0;
      else if (tu_valid && !tu_ready) begin
        if ($urandom_range(99) < source_drop_percent) tu_valid <= 1'b0;
      end else if (unit_queue[0].delay > 0) begin
        unit_queue[0].delay--;
        tu_valid <= 1'b0;
      end else begin
        accumulator += source_load_percent;
        if (accumulator >= 100) begin
          accumulator -= 100;
          drive(unit_queue[0]);
        end else tu_valid <= 1'b0;
      end
    end
  end

endmodule
