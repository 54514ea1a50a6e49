// Prefix coder model of one lane: reads the plane stream and returns code lengths
module cerise_tb_coder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [15:0] rd_data,
  input  logic        rd_last,
  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [5:0]  cl_data,
  output logic        cl_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import cerise_tb_pkg::*;

  bit           offered;
  logic [15:0]  offered_data;
  logic         offered_last;
  bit           waiting_for_set;
  int           wait_target;
  int           pause_left;
  bit           sending;
  set_request_t current;
  int           beat;

  initial begin
    rd_ready = 1'b0;
    cl_valid = 1'b0;
    cl_data = '0;
    cl_last = 1'b0;
    offered = 0;
    offered_data = '0;
    offered_last = 1'b0;
    waiting_for_set = 0;
    wait_target = 0;
    pause_left = 0;
    sending = 0;
    beat = 0;
  end

  function automatic bit next_ready();
    if (waiting_for_set || coder_hold[LANE]) return 0;
    if (pause_left > 0) begin
      pause_left--;
      return 0;
    end
    if (coder_pause_per_mille[LANE] > 0 && $urandom_range(999) < coder_pause_per_mille[LANE]) begin
      pause_left = $urandom_range(coder_pause_max[LANE], coder_pause_min[LANE]);
      return 0;
    end
    if (coder_ready_period[LANE] > 1) return cycle % coder_ready_period[LANE] == 0;
    return $urandom_range(99) < coder_ready_percent[LANE];
  endfunction

  function automatic logic [5:0] length_of(int index);
    if (index >= LENGTHS) return 6'($urandom_range(63));
    return 6'(sets[current.set_id].lengths[index]);
  endfunction

  // Puts the first beat of a requested set on the port before the next clock edge
  task automatic offer_now();
    if (sending || set_requests[LANE].size() == 0) return;
    current = set_requests[LANE].pop_front();
    sending = 1;
    beat = 0;
    cl_valid <= 1'b1;
    cl_data <= length_of(0);
    cl_last <= current.beats == 1;
  endtask

  always @(posedge clk) begin
    if (coder_abort[LANE]) begin
      coder_abort[LANE] = 0;
      offered = 0;
      waiting_for_set = 0;
      pause_left = 0;
      sending = 0;
      set_requests[LANE].delete();
      coder_sets_done[LANE] = 0;
      coder_sets_requested[LANE] = 0;
      rd_ready <= 1'b0;
      cl_valid <= 1'b0;
      cl_last <= 1'b0;
    end else begin

      // Read stream
      if (!rd_ready) coder_unready_cycle[LANE] = cycle;
      if (rd_valid && rd_ready) begin
        if (checking) bench::read_beat(LANE, rd_data, rd_last);
        if (rd_last) begin
          if (coder_auto_kind[LANE] >= 0) begin
            bench::request_set(LANE, bench::new_set(coder_auto_kind[LANE]));
            if (coder_sequential[LANE]) begin
              waiting_for_set = 1;
              wait_target = coder_sets_requested[LANE];
            end
          end
        end
      end
      if (checking && offered && !(rd_valid && rd_data == offered_data && rd_last == offered_last))
        bench::fail($sformatf("lane %s: a beat offered on rd was withdrawn or changed before it was taken", bench::lane_name(LANE)));
      offered = rd_valid && !rd_ready;
      offered_data = rd_data;
      offered_last = rd_last;
      if (waiting_for_set && coder_sets_done[LANE] >= wait_target) waiting_for_set = 0;
      rd_ready <= next_ready();

      // Code-length return
      if (sending && cl_valid && cl_ready) begin
        if (beat == 0) bench::set_started(LANE, current.set_id);
        beat++;
        if (beat == current.beats) begin
          bench::set_completed(LANE, current.set_id, current.beats == LENGTHS);
          coder_sets_done[LANE]++;
          sending = 0;
        end
      end
      if (!sending && set_requests[LANE].size() > 0) begin
        current = set_requests[LANE].pop_front();
        sending = 1;
        beat = 0;
      end
      if (!sending) cl_valid <= 1'b0;
      else if (cl_valid && !cl_ready) begin
      end else if (beat == current.beats - 1 && units_accepted < current.release_units) cl_valid <= 1'b0;
      else if (coder_gap_percent[LANE] > 0 && $urandom_range(99) < coder_gap_percent[LANE]) cl_valid <= 1'b0;
      else if (coder_pause_every_beat[LANE] && cl_valid) cl_valid <= 1'b0;
      else begin
        cl_valid <= 1'b1;
        cl_data <= length_of(beat);
        cl_last <= beat == current.beats - 1;
      end
    end
  end

endmodule
