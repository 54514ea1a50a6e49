// Plane banks of one lane. Two macros take turns by tile: a tile's first word
// claims the bank of its parity while the other bank, once full, is read out
// to the coder. Each word read goes into a word register and leaves as four
// beats through a skid buffer, so the coder's ready only reaches the output
// registers.
module cerise_bank_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        target_empty,
  output logic        target_empty_next,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_data,
  output logic        rd_last
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // Write side
  logic write;
  logic claim_bank;
  logic fill_bank;
  logic write_bank;

  assign write = wr_valid & ~hold;
  assign write_bank = wr_first ? claim_bank : fill_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_bank <= 1'b0;
      fill_bank <= 1'b0;
    end else if (write & wr_first) begin
      claim_bank <= ~claim_bank;
      fill_bank <= claim_bank;
    end
  end

  // Read issue
  // The kit's macro drives its output only in the cycle after a read, and the
  // word register takes it then if it is free. Otherwise the word is dropped
  // and read again, so a read is issued as soon as the word register is down
  // to its last two beats.
  logic [1:0] state [2];
  logic [1:0] state_next [2];
  logic [7:0] last_addr [2];
  logic       read_bank;
  logic [7:0] read_addr;
  logic       words_done;
  logic       fetch_pending;
  logic       word_valid;
  logic [1:0] beat;
  logic       issue;
  logic       word_load;
  logic       load_last;
  logic       final_taken;

  assign issue = (state[read_bank] == FULL || state[read_bank] == READING)
               & ~words_done & ~fetch_pending & (~word_valid | beat[1]);
  assign load_last = read_addr == last_addr[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_addr <= 8'd0;
      words_done <= 1'b0;
    end else if (word_load) begin
      read_addr <= load_last ? 8'd0 : read_addr + 8'd1;
      words_done <= load_last;
    end else if (final_taken) begin
      words_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
    end else if (final_taken) begin
      read_bank <= ~read_bank;
    end
  end

  // Bank states
  for (genvar b = 0; b < 2; b++) begin : g_bank
    // Every code of the two state bits is a legal state.
    always_comb begin
      state_next[b] = state[b];
      case (state[b])
        EMPTY:   if (write & wr_first & claim_bank == b) state_next[b] = wr_last ? FULL : FILLING;
        FILLING: if (write & ~wr_first & wr_last & fill_bank == b) state_next[b] = FULL;
        FULL:    if (issue & read_bank == b) state_next[b] = READING;
        READING: if (final_taken & read_bank == b) state_next[b] = EMPTY;
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[b] <= EMPTY;
      end else begin
        state[b] <= state_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write & wr_last & write_bank == b) begin
        last_addr[b] <= wr_addr;
      end
    end
  end

  // A first word written now moves the claim on, so the first word offered
  // next goes to the other bank. target_empty shows that bank now and
  // target_empty_next after this edge, so a last beat taken now already
  // counts as an empty bank.
  logic target_bank;

  assign target_bank = claim_bank ^ (write & wr_first);
  assign target_empty = state[target_bank] == EMPTY;
  assign target_empty_next = state_next[target_bank] == EMPTY;

  // Macros
  logic        write_0;
  logic        write_1;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

  assign write_0 = write & ~write_bank;
  assign write_1 = write & write_bank;

  cerise_bank_ram u_ram0 (
    .clk          (clk),
    .enable       (write_0 | (issue & ~read_bank)),
    .write_enable (write_0),
    .address      (write_0 ? wr_addr : read_addr),
    .write_data   (wr_data),
    .read_data    (read_data_0)
  );

  cerise_bank_ram u_ram1 (
    .clk          (clk),
    .enable       (write_1 | (issue & read_bank)),
    .write_enable (write_1),
    .address      (write_1 ? wr_addr : read_addr),
    .write_data   (wr_data),
    .read_data    (read_data_1)
  );

  // Word register and beat select
  logic        word_clk;
  logic [63:0] word;
  logic        word_last;
  logic        skid_valid;
  logic        push;
  logic [15:0] beat_data;
  logic        beat_last;

  assign push = word_valid & ~skid_valid;
  assign word_load = fetch_pending & (~word_valid | (push & beat == 2'd3));
  assign beat_data = word[16 * beat +: 16];
  assign beat_last = word_last & beat == 2'd3;

  cerise_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load | reset),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_bank ? read_data_1 : read_data_0;
    word_last <= load_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      beat <= 2'd0;
    end else if (word_load) begin
      word_valid <= 1'b1;
      beat <= 2'd0;
    end else if (push) begin
      word_valid <= beat != 2'd3;
      beat <= beat + 2'd1;
    end
  end

  // Skid buffer and output registers
  logic        out_open;
  logic [15:0] skid_data;
  logic        skid_last;

  assign out_open = ~rd_valid | rd_ready;
  assign final_taken = rd_valid & rd_ready & rd_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (out_open) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~out_open) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_data <= 16'd0;
      rd_last <= 1'b0;
    end else if (out_open) begin
      rd_valid <= skid_valid | push;
      if (skid_valid) begin
        rd_data <= skid_data;
        rd_last <= skid_last;
      end else if (push) begin
        rd_data <= beat_data;
        rd_last <= beat_last;
      end
    end
  end

endmodule
