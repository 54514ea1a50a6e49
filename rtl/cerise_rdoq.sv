// Cerise-RDOQ top. The input stage relays each transform unit to four lanes,
// one per coefficient layer, which write their levels into their own pair of
// plane banks while the coder reads the other bank. One hold register freezes
// the write side of every lane while a tile waits for its bank. Registers sit
// on an AHB-Lite slave in the hclk domain and cross to clk as one word.
module cerise_rdoq #(
  parameter int RATE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  input  logic        tu_valid,
  output logic        tu_ready,
  input  logic        tu_tile_start,
  input  logic        tu_last,
  input  logic [1:0]  tu_comp,
  input  logic [13:0] tu_a,
  input  logic [13:0] tu_h,
  input  logic [13:0] tu_v,
  input  logic [13:0] tu_d,

  output logic        rd_a_valid,
  input  logic        rd_a_ready,
  output logic [15:0] rd_a_data,
  output logic        rd_a_last,
  output logic        rd_h_valid,
  input  logic        rd_h_ready,
  output logic [15:0] rd_h_data,
  output logic        rd_h_last,
  output logic        rd_v_valid,
  input  logic        rd_v_ready,
  output logic [15:0] rd_v_data,
  output logic        rd_v_last,
  output logic        rd_d_valid,
  input  logic        rd_d_ready,
  output logic [15:0] rd_d_data,
  output logic        rd_d_last,

  input  logic        cl_a_valid,
  output logic        cl_a_ready,
  input  logic [5:0]  cl_a_data,
  input  logic        cl_a_last,
  input  logic        cl_h_valid,
  output logic        cl_h_ready,
  input  logic [5:0]  cl_h_data,
  input  logic        cl_h_last,
  input  logic        cl_v_valid,
  output logic        cl_v_ready,
  input  logic [5:0]  cl_v_data,
  input  logic        cl_v_last,
  input  logic        cl_d_valid,
  output logic        cl_d_ready,
  input  logic [5:0]  cl_d_data,
  input  logic        cl_d_last,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // Reset synchronizers
  logic clk_reset;
  logic hclk_early_reset;
  logic hclk_reset;

  cerise_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .early_reset (),
    .reset       (clk_reset)
  );

  cerise_reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_n     (hresetn),
    .scan_mode   (scan_mode),
    .early_reset (hclk_early_reset),
    .reset       (hclk_reset)
  );

  // Reset pipelines
  // Two stages to the input stage and to each lane column. The second stage
  // also takes the synchronized reset, so a pipeline asserts one edge after
  // it and releases two edges after it. The copies are placed apart, so keep
  // stops synthesis from merging them.
  logic [1:0] input_reset_stage;
  logic [3:0] lane_reset;
  logic       input_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    input_reset_stage[0] <= clk_reset;
    input_reset_stage[1] <= input_reset_stage[0] | clk_reset;
  end

  assign input_reset = input_reset_stage[1];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    logic [1:0] stage;

    (* keep *)
    always_ff @(posedge clk) begin
      stage[0] <= clk_reset;
      stage[1] <= stage[0] | clk_reset;
    end

    assign lane_reset[lane] = stage[1];
  end

  // Configuration crossing
  logic [68:0] fields;
  logic        commit;
  logic        pending;
  logic [16:0] status;
  logic        request;
  logic [68:0] transfer_word;
  logic        acknowledge;
  logic        word_needed;
  logic        status_request;
  logic [16:0] status_word;
  logic        status_acknowledge;
  logic        apply;
  logic [3:0]  frame_err;
  logic [3:0]  load_err;
  logic        word_received;
  logic        held;
  logic [68:0] held_word;

  cerise_ahb_slave u_ahb (
    .hclk          (hclk),
    .reset         (hclk_reset),
    .early_reset   (hclk_early_reset),
    .test_enable   (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .fields        (fields),
    .commit        (commit),
    .pending       (pending),
    .status        (status)
  );

  cerise_config_send u_config_send (
    .hclk               (hclk),
    .reset              (hclk_reset),
    .test_enable        (scan_en),
    .commit             (commit),
    .fields             (fields),
    .request            (request),
    .transfer_word      (transfer_word),
    .acknowledge        (acknowledge),
    .word_needed        (word_needed),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .pending            (pending),
    .status             (status)
  );

  cerise_config_receive u_config_receive (
    .clk                (clk),
    .reset              (clk_reset),
    .test_enable        (scan_en),
    .request            (request),
    .transfer_word      (transfer_word),
    .acknowledge        (acknowledge),
    .word_needed        (word_needed),
    .status_request     (status_request),
    .status_word        (status_word),
    .status_acknowledge (status_acknowledge),
    .apply              (apply),
    .frame_err          (frame_err),
    .load_err           (load_err),
    .word_received      (word_received),
    .held               (held),
    .held_word          (held_word)
  );

  // Input stage
  logic             hold;
  logic             hold_next;
  logic [3:0]       u_valid;
  logic [3:0][13:0] u_coef;
  logic [3:0]       u_first;
  logic [3:0]       u_last;
  logic [3:0][11:0] u_step;
  logic [3:0][11:0] u_deadzone;
  logic [3:0][3:0]  u_shift;
  logic [3:0][7:0]  u_lambda;
  logic [3:0]       u_rdoq;

  cerise_input u_input (
    .clk           (clk),
    .reset         (input_reset),
    .sync_reset    (clk_reset),
    .test_enable   (scan_en),
    .hold          (hold),
    .hold_next     (hold_next),
    .tu_valid      (tu_valid),
    .tu_ready      (tu_ready),
    .tu_tile_start (tu_tile_start),
    .tu_last       (tu_last),
    .tu_comp       (tu_comp),
    .tu_a          (tu_a),
    .tu_h          (tu_h),
    .tu_v          (tu_v),
    .tu_d          (tu_d),
    .word_received (word_received),
    .held          (held),
    .held_word     (held_word),
    .apply         (apply),
    .frame_err     (frame_err),
    .u_valid       (u_valid),
    .u_coef        (u_coef),
    .u_first       (u_first),
    .u_last        (u_last),
    .u_step        (u_step),
    .u_deadzone    (u_deadzone),
    .u_shift       (u_shift),
    .u_lambda      (u_lambda),
    .u_rdoq        (u_rdoq)
  );

  // Lanes and banks
  logic [3:0]       cl_valid;
  logic [3:0]       cl_ready;
  logic [3:0][5:0]  cl_data;
  logic [3:0]       cl_last;
  logic [3:0]       wr_valid;
  logic [3:0]       wr_first;
  logic [3:0]       wr_last;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [3:0]       wr_claim_next;
  logic [3:0]       hold_req;
  logic [3:0]       target_empty;
  logic [3:0]       target_empty_next;
  logic [3:0]       bank_blocks;
  logic [3:0]       rd_valid;
  logic [3:0]       rd_ready;
  logic [3:0][15:0] rd_data;
  logic [3:0]       rd_last;

  assign cl_valid = {cl_d_valid, cl_v_valid, cl_h_valid, cl_a_valid};
  assign cl_data = {cl_d_data, cl_v_data, cl_h_data, cl_a_data};
  assign cl_last = {cl_d_last, cl_v_last, cl_h_last, cl_a_last};
  assign rd_ready = {rd_d_ready, rd_v_ready, rd_h_ready, rd_a_ready};

  cerise_lane #(.RATE_ENTRIES(RATE_ENTRIES)) u_lane_a (
    .clk           (clk),
    .reset         (lane_reset[0]),
    .test_enable   (scan_en),
    .hold          (hold),
    .bank_blocks   (bank_blocks[0]),
    .u_valid       (u_valid[0]),
    .u_coef        (u_coef[0]),
    .u_first       (u_first[0]),
    .u_last        (u_last[0]),
    .u_step        (u_step[0]),
    .u_deadzone    (u_deadzone[0]),
    .u_shift       (u_shift[0]),
    .u_lambda      (u_lambda[0]),
    .u_rdoq        (u_rdoq[0]),
    .cl_valid      (cl_valid[0]),
    .cl_ready      (cl_ready[0]),
    .cl_data       (cl_data[0]),
    .cl_last       (cl_last[0]),
    .wr_valid      (wr_valid[0]),
    .wr_first      (wr_first[0]),
    .wr_last       (wr_last[0]),
    .wr_addr       (wr_addr[0]),
    .wr_data       (wr_data[0]),
    .wr_claim_next (wr_claim_next[0]),
    .hold_req      (hold_req[0]),
    .load_err      (load_err[0])
  );

  cerise_lane #(.RATE_ENTRIES(RATE_ENTRIES)) u_lane_h (
    .clk           (clk),
    .reset         (lane_reset[1]),
    .test_enable   (scan_en),
    .hold          (hold),
    .bank_blocks   (bank_blocks[1]),
    .u_valid       (u_valid[1]),
    .u_coef        (u_coef[1]),
    .u_first       (u_first[1]),
    .u_last        (u_last[1]),
    .u_step        (u_step[1]),
    .u_deadzone    (u_deadzone[1]),
    .u_shift       (u_shift[1]),
    .u_lambda      (u_lambda[1]),
    .u_rdoq        (u_rdoq[1]),
    .cl_valid      (cl_valid[1]),
    .cl_ready      (cl_ready[1]),
    .cl_data       (cl_data[1]),
    .cl_last       (cl_last[1]),
    .wr_valid      (wr_valid[1]),
    .wr_first      (wr_first[1]),
    .wr_last       (wr_last[1]),
    .wr_addr       (wr_addr[1]),
    .wr_data       (wr_data[1]),
    .wr_claim_next (wr_claim_next[1]),
    .hold_req      (hold_req[1]),
    .load_err      (load_err[1])
  );

  cerise_lane #(.RATE_ENTRIES(RATE_ENTRIES)) u_lane_v (
    .clk           (clk),
    .reset         (lane_reset[2]),
    .test_enable   (scan_en),
    .hold          (hold),
    .bank_blocks   (bank_blocks[2]),
    .u_valid       (u_valid[2]),
    .u_coef        (u_coef[2]),
    .u_first       (u_first[2]),
    .u_last        (u_last[2]),
    .u_step        (u_step[2]),
    .u_deadzone    (u_deadzone[2]),
    .u_shift       (u_shift[2]),
    .u_lambda      (u_lambda[2]),
    .u_rdoq        (u_rdoq[2]),
    .cl_valid      (cl_valid[2]),
    .cl_ready      (cl_ready[2]),
    .cl_data       (cl_data[2]),
    .cl_last       (cl_last[2]),
    .wr_valid      (wr_valid[2]),
    .wr_first      (wr_first[2]),
    .wr_last       (wr_last[2]),
    .wr_addr       (wr_addr[2]),
    .wr_data       (wr_data[2]),
    .wr_claim_next (wr_claim_next[2]),
    .hold_req      (hold_req[2]),
    .load_err      (load_err[2])
  );

  cerise_lane #(.RATE_ENTRIES(RATE_ENTRIES)) u_lane_d (
    .clk           (clk),
    .reset         (lane_reset[3]),
    .test_enable   (scan_en),
    .hold          (hold),
    .bank_blocks   (bank_blocks[3]),
    .u_valid       (u_valid[3]),
    .u_coef        (u_coef[3]),
    .u_first       (u_first[3]),
    .u_last        (u_last[3]),
    .u_step        (u_step[3]),
    .u_deadzone    (u_deadzone[3]),
    .u_shift       (u_shift[3]),
    .u_lambda      (u_lambda[3]),
    .u_rdoq        (u_rdoq[3]),
    .cl_valid      (cl_valid[3]),
    .cl_ready      (cl_ready[3]),
    .cl_data       (cl_data[3]),
    .cl_last       (cl_last[3]),
    .wr_valid      (wr_valid[3]),
    .wr_first      (wr_first[3]),
    .wr_last       (wr_last[3]),
    .wr_addr       (wr_addr[3]),
    .wr_data       (wr_data[3]),
    .wr_claim_next (wr_claim_next[3]),
    .hold_req      (hold_req[3]),
    .load_err      (load_err[3])
  );

  cerise_bank_control u_bank_a (
    .clk               (clk),
    .reset             (lane_reset[0]),
    .test_enable       (scan_en),
    .hold              (hold),
    .wr_valid          (wr_valid[0]),
    .wr_first          (wr_first[0]),
    .wr_last           (wr_last[0]),
    .wr_addr           (wr_addr[0]),
    .wr_data           (wr_data[0]),
    .target_empty      (target_empty[0]),
    .target_empty_next (target_empty_next[0]),
    .rd_valid          (rd_valid[0]),
    .rd_ready          (rd_ready[0]),
    .rd_data           (rd_data[0]),
    .rd_last           (rd_last[0])
  );

  cerise_bank_control u_bank_h (
    .clk               (clk),
    .reset             (lane_reset[1]),
    .test_enable       (scan_en),
    .hold              (hold),
    .wr_valid          (wr_valid[1]),
    .wr_first          (wr_first[1]),
    .wr_last           (wr_last[1]),
    .wr_addr           (wr_addr[1]),
    .wr_data           (wr_data[1]),
    .target_empty      (target_empty[1]),
    .target_empty_next (target_empty_next[1]),
    .rd_valid          (rd_valid[1]),
    .rd_ready          (rd_ready[1]),
    .rd_data           (rd_data[1]),
    .rd_last           (rd_last[1])
  );

  cerise_bank_control u_bank_v (
    .clk               (clk),
    .reset             (lane_reset[2]),
    .test_enable       (scan_en),
    .hold              (hold),
    .wr_valid          (wr_valid[2]),
    .wr_first          (wr_first[2]),
    .wr_last           (wr_last[2]),
    .wr_addr           (wr_addr[2]),
    .wr_data           (wr_data[2]),
    .target_empty      (target_empty[2]),
    .target_empty_next (target_empty_next[2]),
    .rd_valid          (rd_valid[2]),
    .rd_ready          (rd_ready[2]),
    .rd_data           (rd_data[2]),
    .rd_last           (rd_last[2])
  );

  cerise_bank_control u_bank_d (
    .clk               (clk),
    .reset             (lane_reset[3]),
    .test_enable       (scan_en),
    .hold              (hold),
    .wr_valid          (wr_valid[3]),
    .wr_first          (wr_first[3]),
    .wr_last           (wr_last[3]),
    .wr_addr           (wr_addr[3]),
    .wr_data           (wr_data[3]),
    .target_empty      (target_empty[3]),
    .target_empty_next (target_empty_next[3]),
    .rd_valid          (rd_valid[3]),
    .rd_ready          (rd_ready[3]),
    .rd_data           (rd_data[3]),
    .rd_last           (rd_last[3])
  );

  // Global hold
  // The lanes run in lockstep, so their claim signals agree. While the hold
  // is on, the first word waiting on wr_* is what still needs its bank. A
  // lane's bank keeps the hold on in the next cycle only if it is still not
  // empty after this edge, so a lane whose coder takes the bank's last beat
  // now has cl_X_ready low in the next cycle while a set waits.
  logic first_next;

  assign first_next = hold ? |(wr_valid & wr_first) : |wr_claim_next;
  assign hold_next = (first_next & ~&target_empty) | |hold_req;
  assign bank_blocks = {4{first_next}} & ~target_empty_next;

  always_ff @(posedge clk) begin
    if (input_reset) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Port outputs
  assign {rd_d_valid, rd_v_valid, rd_h_valid, rd_a_valid} = rd_valid & {4{~clk_reset}};
  assign {rd_d_data, rd_v_data, rd_h_data, rd_a_data} = rd_data;
  assign {rd_d_last, rd_v_last, rd_h_last, rd_a_last} = rd_last;
  assign {cl_d_ready, cl_v_ready, cl_h_ready, cl_a_ready} = cl_ready & {4{~clk_reset}};

  // Scan chains are stitched in the flow
  assign scan_out = 17'd0;

endmodule
