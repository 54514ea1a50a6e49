// Register exchange and word commit of one lane, a cycle behind the trellis.
// Each node's path holds the candidate chosen at each of 32 slots, beside the
// signed level L of every slot, and a tile starts at the next group of eight
// slots so that each of its words lies in one group. Word w is taken from the
// best node once unit 8w + 31 has passed, and a tile's close queues every word
// not yet taken, one written a cycle. A new tile's paths start from the last
// tile's best path, so queued words stay readable from the best node until a
// later unit reuses their group, which the queue's order keeps from happening
// first.
module cerise_traceback (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             hold,

  input  logic             b_valid,
  input  logic             b_first,
  input  logic             b_last,
  input  logic [7:0]       b_signed_level,
  input  logic [2:0][2:0]  select,
  input  logic [2:0]       best,

  output logic             wr_valid,
  output logic             wr_first,
  output logic             wr_last,
  output logic [7:0]       wr_addr,
  output logic [63:0]      wr_data,
  output logic             wr_claim_next
);

  localparam logic [1:0] CODE_LEVEL = 2'b01;
  localparam logic [1:0] CODE_BELOW = 2'b11;
  localparam logic [1:0] CODE_ZERO = 2'b00;
  localparam logic [5:0] NODE_CODES = {CODE_ZERO, CODE_BELOW, CODE_LEVEL};

  typedef struct packed {
    logic [7:0] address;
    logic [1:0] group;
    logic       last;
    logic [2:0] top_level;
  } word_t;

  // Clocks
  logic decision_advance;
  logic advance;
  logic control_clock;
  logic decision_clock;
  logic path_clock;
  logic word_clock;
  logic word_ready;
  logic unit_valid;

  assign decision_advance = !hold && b_valid;
  assign advance = !hold && unit_valid;

  cerise_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!hold || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  cerise_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_advance || reset),
    .test_enable (test_enable),
    .gated_clk   (decision_clock)
  );

  cerise_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (test_enable),
    .gated_clk   (path_clock)
  );

  cerise_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((!hold && word_ready) || reset),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  // Decisions of the last unit through the trellis, and the best node a cycle ago
  logic            unit_first;
  logic            unit_last;
  logic [7:0]      unit_level;
  logic [2:0][2:0] unit_select;
  logic [2:0]      best_node;

  always_ff @(posedge decision_clock) begin
    unit_first <= b_first;
    unit_last <= b_last;
    unit_level <= b_signed_level;
    unit_select <= select;
  end

  // Position of the last unit that passed the trellis
  logic [4:0]  slot;
  logic [10:0] index;
  logic        fresh;
  logic        last_seen;
  logic        open;
  logic [7:0]  committed;

  // Slot of the entering unit
  logic [4:0]  entry_slot;
  logic [10:0] entry_index;
  logic [31:0] entry_onehot;

  assign entry_slot = unit_first ? {slot[4:3] + 2'd1, 3'd0} : slot + 5'd1;
  assign entry_index = unit_first ? 11'd0 : index + 11'd1;
  assign entry_onehot = 32'd1 << entry_slot;

  // Register exchange
  logic [2:0][31:0][1:0] path;

  for (genvar node = 0; node < 3; node++) begin : g_path
    logic [31:0][1:0] predecessor;

    assign predecessor = unit_select[node][0] ? path[0] : (unit_select[node][1] ? path[1] : path[2]);

    for (genvar position = 0; position < 32; position++) begin : g_slot
      always_ff @(posedge path_clock) begin
        path[node][position] <= entry_onehot[position] ? NODE_CODES[node * 2 +: 2] : predecessor[position];
      end
    end
  end

  // Level L of each slot, one clock gate a slot
  logic [31:0][7:0] slot_level;

  for (genvar position = 0; position < 32; position++) begin : g_level
    logic level_clock;

    cerise_clock_gate u_level_gate (
      .clk         (clk),
      .enable      ((advance && entry_onehot[position]) || reset),
      .test_enable (test_enable),
      .gated_clk   (level_clock)
    );

    logic [7:0] level_entry;

    always_ff @(posedge level_clock) begin
      level_entry <= unit_level;
    end

    assign slot_level[position] = level_entry;
  end

  // Words due in this cycle
  logic [7:0] unit_word;
  logic       commit;
  logic       close;
  logic [2:0] push_count;

  assign unit_word = index[10:3];
  assign commit = fresh && !last_seen && unit_word >= 8'd3 && index[2:0] == 3'd7;
  assign close = (fresh && last_seen) || (open && unit_valid && unit_first);

  always_comb begin
    if (close) begin
      push_count = 3'(unit_word + 8'd1 - committed);
    end else if (commit) begin
      push_count = 3'd1;
    end else begin
      push_count = 3'd0;
    end
  end

  word_t [3:0] pushed;

  for (genvar offset = 0; offset < 4; offset++) begin : g_push
    logic [7:0] address;

    assign address = committed + 8'(offset);
    assign pushed[offset].address = address;
    assign pushed[offset].group = slot[4:3] + address[1:0] - unit_word[1:0];
    assign pushed[offset].last = close && address == unit_word;
    assign pushed[offset].top_level = pushed[offset].last ? index[2:0] : 3'd7;
  end

  // Queue of words, the head written each cycle
  word_t [2:0] queued;
  logic [1:0]  queued_count;
  word_t [3:0] waiting;
  logic [2:0]  waiting_count;
  word_t       head;

  for (genvar position = 0; position < 3; position++) begin : g_waiting
    assign waiting[position] = (position < queued_count) ? queued[position] : pushed[2'(position - queued_count)];
  end

  assign waiting[3] = pushed[2'(3 - queued_count)];

  assign waiting_count = {1'b0, queued_count} + push_count;
  assign word_ready = waiting_count != 3'd0;
  assign head = waiting[0];

  // Levels of the head word from the best path
  logic [7:0][1:0] head_codes;
  logic [7:0][7:0] head_levels;
  logic [7:0]      head_kept;
  logic [63:0]     head_data;

  logic [31:0][1:0] best_path;

  assign best_path = best_node[0] ? path[0] : (best_node[1] ? path[1] : path[2]);

  always_comb begin
    case (head.group)
      2'd0: begin
        head_codes = best_path[7:0];
        head_levels = slot_level[7:0];
      end
      2'd1: begin
        head_codes = best_path[15:8];
        head_levels = slot_level[15:8];
      end
      2'd2: begin
        head_codes = best_path[23:16];
        head_levels = slot_level[23:16];
      end
      default: begin
        head_codes = best_path[31:24];
        head_levels = slot_level[31:24];
      end
    endcase
  end

  assign head_kept = 8'hff >> (3'd7 - head.top_level);

  for (genvar level = 0; level < 8; level++) begin : g_word_level
    logic [1:0] code;
    logic [7:0] level_l;

    assign code = head_codes[level];
    assign level_l = head_levels[level];

    always_comb begin
      if (!head_kept[level] || code == CODE_ZERO) begin
        head_data[level * 8 +: 8] = 8'd0;
      end else if (code == CODE_BELOW) begin
        head_data[level * 8 +: 8] = level_l + {{7{!level_l[7]}}, 1'b1};
      end else begin
        head_data[level * 8 +: 8] = level_l;
      end
    end
  end

  // Control
  logic [7:0]  next_committed;
  word_t [2:0] next_queued;
  logic [1:0]  next_queued_count;

  assign next_committed = (unit_valid && unit_first) ? 8'd0 : committed + 8'(push_count);
  assign next_queued = {waiting[3], waiting[2], waiting[1]};
  assign next_queued_count = word_ready ? 2'(waiting_count - 3'd1) : 2'd0;

  // The claim looks one cycle ahead, so it is formed from the next state
  logic        claim_fresh;
  logic        claim_last_seen;
  logic [10:0] claim_index;
  logic        claim_open;
  logic        claim;

  assign claim_fresh = unit_valid;
  assign claim_last_seen = unit_valid ? unit_last : last_seen;
  assign claim_index = unit_valid ? entry_index : index;
  assign claim_open = unit_valid ? !unit_last : open;

  always_comb begin
    if (next_queued_count != 2'd0) begin
      claim = next_queued[0].address == 8'd0;
    end else begin
      claim = (claim_fresh && !claim_last_seen && claim_index == 11'd31) ||
              (((claim_fresh && claim_last_seen) || (claim_open && b_valid && b_first)) && next_committed == 8'd0);
    end
  end

  always_ff @(posedge control_clock) begin
    if (reset) begin
      unit_valid <= 1'b0;
      best_node <= 3'b100;
      slot <= 5'd0;
      index <= 11'd0;
      fresh <= 1'b0;
      last_seen <= 1'b0;
      open <= 1'b0;
      committed <= 8'd0;
      queued_count <= 2'd0;
      wr_valid <= 1'b0;
      wr_claim_next <= 1'b0;
    end else begin
      unit_valid <= b_valid;
      best_node <= best;
      if (unit_valid) begin
        slot <= entry_slot;
        index <= entry_index;
        last_seen <= unit_last;
        open <= !unit_last;
      end
      fresh <= unit_valid;
      committed <= next_committed;
      queued_count <= next_queued_count;
      wr_valid <= word_ready;
      wr_claim_next <= claim;
    end
  end

  always_ff @(posedge control_clock) begin
    queued <= next_queued;
  end

  // Word registers
  always_ff @(posedge word_clock) begin
    if (reset) begin
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_addr <= 8'd0;
    end else begin
      wr_first <= head.address == 8'd0;
      wr_last <= head.last;
      wr_addr <= head.address;
    end
  end

  always_ff @(posedge word_clock) begin
    wr_data <= head_data;
  end

  // Queue depth
  always @(posedge clk) begin
    if (!reset && !hold) begin
      assert (waiting_count <= 3'd4);
    end
  end

endmodule
