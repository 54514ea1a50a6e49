// Rate tables of one lane. A load of 144 code lengths from the coder fills the
// next set, one entry a beat through the entry's own clock gate, keeping the
// first RATE_ENTRIES - 1 lengths of each state, folding the rest into the last
// entry as their largest, and storing the zero-run state as steps between run
// lengths. Beats are counted at the port and written a cycle later from an
// input register, which keeps the port's input delay off the table logic. A
// complete set is copied into the active set through one clock gate at a tile
// start or while no tile is open, and until then the port is not ready, except
// while the lane's own bank keeps the bank hold on. A set taken then is counted
// and dropped, and the waiting set is kept.
module cerise_rate_table #(
  parameter int RATE_ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         cl_valid,
  input  logic [5:0]                   cl_data,
  input  logic                         cl_last,
  output logic                         cl_ready,
  output logic                         load_err,

  input  logic                         bank_blocks,
  input  logic                         swap_at_start,
  input  logic                         lookup_idle,

  output logic                         active_valid,
  output logic [RATE_ENTRIES-1:0][6:0] after_value,
  output logic [RATE_ENTRIES-1:0][6:0] after_run,
  output logic [RATE_ENTRIES-1:0][6:0] run_step
);

  localparam int LAST_ENTRY = RATE_ENTRIES - 1;
  localparam logic [1:0] STATE_AFTER_VALUE = 2'd0;
  localparam logic [1:0] STATE_AFTER_RUN = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_OVERFLOW = 2'd3;

  // Beat counter at the port
  logic       take;
  logic [1:0] state_index;
  logic [5:0] length_index;
  logic       final_beat;
  logic       count_clock;

  assign take = cl_valid && cl_ready;
  assign final_beat = cl_last && state_index == STATE_RUN && length_index == 6'd47;

  cerise_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  // Beats past the 144th stay in the overflow state, and a set's last beat or a
  // reset returns the counter to its start from any count.
  always_ff @(posedge count_clock) begin
    if (reset || cl_last) begin
      state_index <= STATE_AFTER_VALUE;
      length_index <= 6'd0;
    end else if (state_index == STATE_OVERFLOW) begin
      state_index <= STATE_OVERFLOW;
    end else if (length_index == 6'd47) begin
      state_index <= state_index + 2'd1;
      length_index <= 6'd0;
    end else begin
      length_index <= length_index + 6'd1;
    end
  end

  // Input register
  logic       beat_valid;
  logic [5:0] beat_length;
  logic [1:0] beat_state;
  logic [5:0] beat_index;
  logic       beat_final;

  always_ff @(posedge count_clock) begin
    beat_length <= cl_data;
    beat_state <= state_index;
    beat_index <= length_index;
    beat_final <= final_beat;
  end

  // Entry value of the registered beat
  logic [5:0] previous_length;
  logic [5:0] fold_largest;
  logic [5:0] fold_base;
  logic       folding;
  logic       fold_starts;
  logic [5:0] largest;
  logic [5:0] run_base;
  logic [6:0] value;
  logic       write_clock;

  assign folding = beat_index >= 6'(LAST_ENTRY);
  assign fold_starts = beat_index == 6'(LAST_ENTRY);
  assign largest = (fold_starts || beat_length > fold_largest) ? beat_length : fold_largest;
  assign run_base = fold_starts ? previous_length : fold_base;

  always_comb begin
    if (beat_state != STATE_RUN) begin
      value = {1'b0, folding ? largest : beat_length};
    end else if (beat_index == 6'd0) begin
      value = {1'b0, beat_length};
    end else if (folding) begin
      value = {1'b0, largest} - {1'b0, run_base};
    end else begin
      value = {1'b0, beat_length} - {1'b0, previous_length};
    end
  end

  cerise_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    previous_length <= beat_length;
    if (folding) begin
      fold_largest <= largest;
    end
    if (fold_starts) begin
      fold_base <= previous_length;
    end
  end

  // Next set, one clock gate an entry
  logic [RATE_ENTRIES-1:0][6:0] next_after_value;
  logic [RATE_ENTRIES-1:0][6:0] next_after_run;
  logic [RATE_ENTRIES-1:0][6:0] next_run_step;

  for (genvar entry = 0; entry < RATE_ENTRIES; entry++) begin : g_next
    logic position;
    logic after_value_clock;
    logic after_run_clock;
    logic run_step_clock;

    if (entry == LAST_ENTRY) begin : g_fold
      assign position = beat_valid && folding;
    end else begin : g_single
      assign position = beat_valid && beat_index == 6'(entry);
    end

    cerise_clock_gate u_after_value_gate (
      .clk         (clk),
      .enable      ((position && beat_state == STATE_AFTER_VALUE) || reset),
      .test_enable (test_enable),
      .gated_clk   (after_value_clock)
    );

    cerise_clock_gate u_after_run_gate (
      .clk         (clk),
      .enable      ((position && beat_state == STATE_AFTER_RUN) || reset),
      .test_enable (test_enable),
      .gated_clk   (after_run_clock)
    );

    cerise_clock_gate u_run_step_gate (
      .clk         (clk),
      .enable      ((position && beat_state == STATE_RUN) || reset),
      .test_enable (test_enable),
      .gated_clk   (run_step_clock)
    );

    logic [6:0] after_value_entry;
    logic [6:0] after_run_entry;
    logic [6:0] run_step_entry;

    always_ff @(posedge after_value_clock) begin
      after_value_entry <= value;
    end

    always_ff @(posedge after_run_clock) begin
      after_run_entry <= value;
    end

    always_ff @(posedge run_step_clock) begin
      run_step_entry <= value;
    end

    assign next_after_value[entry] = after_value_entry;
    assign next_after_run[entry] = after_run_entry;
    assign next_run_step[entry] = run_step_entry;
  end

  // Swap and drop
  // The bank hold can wait for a coder that reads on only once its lengths are
  // taken. While this lane's bank keeps the hold on, the port stays ready with
  // a set waiting, and a set that starts then is counted but never written,
  // to its last beat, so the waiting set survives. A set whose first beat comes
  // in the cycle of a swap is written as usual.
  logic waiting;
  logic swap;
  logic dropping;
  logic drop;
  logic next_waiting;
  logic next_dropping;

  assign swap = waiting && (swap_at_start || lookup_idle);
  assign drop = take && (dropping || (waiting && !swap));
  assign next_waiting = (waiting && !swap) || (take && final_beat && !drop);
  assign next_dropping = (dropping || drop) && !(take && cl_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      waiting <= 1'b0;
      dropping <= 1'b0;
      cl_ready <= 1'b0;
      active_valid <= 1'b0;
      load_err <= 1'b0;
    end else begin
      beat_valid <= take && !drop;
      waiting <= next_waiting;
      dropping <= next_dropping;
      cl_ready <= !next_waiting || next_dropping || bank_blocks;
      active_valid <= active_valid || swap;
      load_err <= load_err || (take && cl_last && !final_beat);
    end
  end

  // Active set
  logic active_clock;

  cerise_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap || reset),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  // The last run step is written by the final beat itself, so a swap in that
  // cycle takes it from the beat rather than from the next set.
  always_ff @(posedge active_clock) begin
    after_value <= next_after_value;
    after_run <= next_after_run;
    run_step <= next_run_step;
    run_step[LAST_ENTRY] <= (beat_valid && beat_final) ? value : next_run_step[LAST_ENTRY];
  end

endmodule
