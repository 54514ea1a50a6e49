// Self-checking top-level testbench of cerise_rdoq, one run per +test
module cerise_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cerise_tb_pkg::*;

  // Clocks and resets
  real  clk_period_ns = 1.122;
  real  hclk_half_ns = 1.001;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  // The bus out of reset while the block's pin is still low, for a first
  // stage that releases one edge late
  logic bus_released_early = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk runs 0.1% slow of 2.0 ns from a random phase, so its edges drift across clk
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #(0.137 + real'($urandom_range(1000)) / 1000.0);
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  // Ports
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        tu_valid;
  logic        tu_ready;
  logic        tu_tile_start;
  logic        tu_last;
  logic [1:0]  tu_comp;
  logic [13:0] tu_a;
  logic [13:0] tu_h;
  logic [13:0] tu_v;
  logic [13:0] tu_d;
  logic        rd_valid [LANES];
  logic        rd_ready [LANES];
  logic [15:0] rd_data [LANES];
  logic        rd_last [LANES];
  logic        cl_valid [LANES];
  logic        cl_ready [LANES];
  logic [5:0]  cl_data [LANES];
  logic        cl_last [LANES];
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  cerise_rdoq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tu_valid      (tu_valid),
    .tu_ready      (tu_ready),
    .tu_tile_start (tu_tile_start),
    .tu_last       (tu_last),
    .tu_comp       (tu_comp),
    .tu_a          (tu_a),
    .tu_h          (tu_h),
    .tu_v          (tu_v),
    .tu_d          (tu_d),
    .rd_a_valid    (rd_valid[0]),
    .rd_a_ready    (rd_ready[0]),
    .rd_a_data     (rd_data[0]),
    .rd_a_last     (rd_last[0]),
    .rd_h_valid    (rd_valid[1]),
    .rd_h_ready    (rd_ready[1]),
    .rd_h_data     (rd_data[1]),
    .rd_h_last     (rd_last[1]),
    .rd_v_valid    (rd_valid[2]),
    .rd_v_ready    (rd_ready[2]),
    .rd_v_data     (rd_data[2]),
    .rd_v_last     (rd_last[2]),
    .rd_d_valid    (rd_valid[3]),
    .rd_d_ready    (rd_ready[3]),
    .rd_d_data     (rd_data[3]),
    .rd_d_last     (rd_last[3]),
    .cl_a_valid    (cl_valid[0]),
    .cl_a_ready    (cl_ready[0]),
    .cl_a_data     (cl_data[0]),
    .cl_a_last     (cl_last[0]),
    .cl_h_valid    (cl_valid[1]),
    .cl_h_ready    (cl_ready[1]),
    .cl_h_data     (cl_data[1]),
    .cl_h_last     (cl_last[1]),
    .cl_v_valid    (cl_valid[2]),
    .cl_v_ready    (cl_ready[2]),
    .cl_v_data     (cl_data[2]),
    .cl_v_last     (cl_last[2]),
    .cl_d_valid    (cl_valid[3]),
    .cl_d_ready    (cl_ready[3]),
    .cl_d_data     (cl_data[3]),
    .cl_d_last     (cl_last[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  cerise_tb_source u_source (
    .clk           (clk),
    .tu_valid      (tu_valid),
    .tu_ready      (tu_ready),
    .tu_tile_start (tu_tile_start),
    .tu_last       (tu_last),
    .tu_comp       (tu_comp),
    .tu_a          (tu_a),
    .tu_h          (tu_h),
    .tu_v          (tu_v),
    .tu_d          (tu_d)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : coder
    cerise_tb_coder #(.LANE(lane)) u_coder (
      .clk      (clk),
      .rd_valid (rd_valid[lane]),
      .rd_ready (rd_ready[lane]),
      .rd_data  (rd_data[lane]),
      .rd_last  (rd_last[lane]),
      .cl_valid (cl_valid[lane]),
      .cl_ready (cl_ready[lane]),
      .cl_data  (cl_data[lane]),
      .cl_last  (cl_last[lane])
    );
  end

  cerise_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn | bus_released_early),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Edges after a reset rises at which an output is first seen high: cl_X_ready
  // after rst_n, ahb_hreadyout after hresetn, and cl_X_ready with scan_mode high
  localparam int CL_READY_EDGE = 7;
  localparam int HREADYOUT_EDGE = 4;
  localparam int SCAN_CL_READY_EDGE = 4;

  // Port monitor: units taken, write-side cycles, reset holds
  bit     ready_sampled;
  bit     accepted_sampled;
  bit     window_open;
  longint window_units;
  longint window_first;
  longint window_last;
  real    window_first_ns;
  real    window_last_ns;
  longint hold_cycles;
  bit     stream_started;

  always @(posedge clk) begin
    ready_sampled = tu_ready;
    accepted_sampled = tu_valid && tu_ready;
    if (checking && accepted_sampled) begin
      int coefficient[LANES];
      coefficient[0] = int'($signed(tu_a));
      coefficient[1] = int'($signed(tu_h));
      coefficient[2] = int'($signed(tu_v));
      coefficient[3] = int'($signed(tu_d));
      bench::accept_unit(coefficient, tu_tile_start, tu_last, int'(tu_comp));
      stream_started = 1;
      if (window_open) begin
        if (window_units == 0) begin
          window_first = cycle;
          window_first_ns = $realtime;
        end
        window_last = cycle;
        window_last_ns = $realtime;
        window_units++;
      end
    end
    if (checking && stream_started && !tu_ready && rst_n) hold_cycles++;

    // At the first edge after rst_n fell the outputs still show the cycle before it
    if (rst_n) clk_reset_edges = 0;
    else begin
      if (checking && clk_reset_edges > 0) check_clk_reset_outputs("during rst_n");
      clk_reset_edges++;
    end
  end

  always @(posedge hclk) begin
    if (hresetn) hclk_reset_edges = 0;
    else begin
      if (checking && hclk_reset_edges > 0 && ahb_hreadyout) bench::fail("ahb_hreadyout high during hresetn");
      hclk_reset_edges++;
    end
  end

  always @(negedge clk) begin
    drain_writes();
    moved_history.push_back(ready_sampled);
    cycle++;
    if (ready_sampled) write_side++;
    if (accepted_sampled) units_accepted++;
    ready_sampled = 0;
    accepted_sampled = 0;
  end

  // cl_X_ready in the cycle after a lane takes a tile's last beat
  typedef struct {
    int     lane;
    longint cycle;
    longint write_side;
    bit     offered;
    bit     ready;
  } after_last_t;

  bit          watch_after_last = 0;
  after_last_t after_last[$];

  always @(posedge clk) begin
    if (checking && watch_after_last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_tile[lane] > 0 && read_tile[lane] <= tiles.size() && tiles[read_tile[lane] - 1].read_done_cycle[lane] == cycle - 1)
          after_last.push_back('{lane: lane, cycle: cycle, write_side: write_side, offered: cl_valid[lane], ready: cl_ready[lane]});
      end
    end
  end

  function automatic void check_clk_reset_outputs(string when);
    if (tu_ready) bench::fail($sformatf("tu_ready high %s", when));
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_valid[lane]) bench::fail($sformatf("rd_%s_valid high %s", bench::lane_name(lane), when));
      if (cl_ready[lane]) bench::fail($sformatf("cl_%s_ready high %s", bench::lane_name(lane), when));
    end
  endfunction

  // tu_ready, then rd_X_valid and cl_X_ready of lanes A, H, V and D
  function automatic logic [8:0] clk_outputs();
    logic [8:0] value;
    value[0] = tu_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      value[1 + lane] = rd_valid[lane];
      value[5 + lane] = cl_ready[lane];
    end
    return value;
  endfunction

  function automatic string clk_output_names(logic [8:0] value);
    string text = "";
    if (value[0]) text = " tu_ready";
    for (int lane = 0; lane < LANES; lane++) begin
      if (value[1 + lane]) text = {text, $sformatf(" rd_%s_valid", bench::lane_name(lane))};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (value[5 + lane]) text = {text, $sformatf(" cl_%s_ready", bench::lane_name(lane))};
    end
    return text;
  endfunction

  // Bank writes, as the macro model reports them. Words written while rst_n is
  // low belong to tiles that the reset drops, and no port shows them.
  function automatic void drain_writes();
    while (cerise_ram_probe_pkg::writes.size() > 0) begin
      cerise_ram_probe_pkg::ram_write_t write = cerise_ram_probe_pkg::writes.pop_front();
      int lane = -1;
      int bank = -1;
      if (bench::find(write.instance_path, "u_bank_a") >= 0) lane = 0;
      if (bench::find(write.instance_path, "u_bank_h") >= 0) lane = 1;
      if (bench::find(write.instance_path, "u_bank_v") >= 0) lane = 2;
      if (bench::find(write.instance_path, "u_bank_d") >= 0) lane = 3;
      if (bench::find(write.instance_path, "u_ram0") >= 0) bank = 0;
      if (bench::find(write.instance_path, "u_ram1") >= 0) bank = 1;
      if (!checking || !rst_n) continue;
      if (lane < 0 || bank < 0) bench::fail($sformatf("bank write from an unknown macro %s", write.instance_path));
      else bench::bank_write(lane, bank, int'(write.address), cycle);
    end
  endfunction

  // Resets, each asserted and released between clock edges. The outputs that
  // a reset holds low keep their value until the next edge of their clock and
  // are low after it. A transfer at that edge belongs to the state before the
  // reset, so the model drops that state just after the edge.

  longint clk_release_cycle;
  int     clk_reset_edges = 0;
  int     hclk_reset_edges = 0;

  // With scan_mode high the pins act directly, and the outputs fall at once.
  task automatic assert_clk_reset();
    logic [8:0] previous = clk_outputs();
    rst_n = 1'b0;
    drain_writes();
    #0.05;
    if (checking && scan_mode && clk_outputs() !== '0) bench::fail($sformatf("scan_mode: rst_n left%s high", clk_output_names(clk_outputs())));
    if (checking && !scan_mode && clk_outputs() !== previous)
      bench::fail($sformatf("rst_n fell between clk edges and changed%s at once, before the next edge", clk_output_names(clk_outputs() ^ previous)));
    fork
      clk_reset_after_edge();
    join_none
  endtask

  task automatic clk_reset_after_edge();
    @(posedge clk);
    #0.001;
    if (checking && clk_outputs() !== '0) bench::fail($sformatf("rst_n:%s high after its first clk edge", clk_output_names(clk_outputs())));
    clk_reset_model();
  endtask

  function automatic void clk_reset_model();
    bench::clk_reset_asserted();
    for (int lane = 0; lane < LANES; lane++) coder_abort[lane] = 1;
    unit_queue.delete();
    source_flush = 1;
    stream_started = 0;
  endfunction

  task automatic release_clk_reset();
    rst_n = 1'b1;
    bench::clk_reset_released();
    clk_release_cycle = cycle;
  endtask

  task automatic clk_reset(int cycles);
    @(posedge clk);
    #0.1;
    assert_clk_reset();
    repeat (cycles) @(posedge clk);
    #0.1;
    release_clk_reset();
  endtask

  task automatic assert_hclk_reset();
    logic previous = ahb_hreadyout;
    hresetn = 1'b0;
    bench::hclk_reset_asserted();
    #0.05;
    if (checking && scan_mode && ahb_hreadyout !== 1'b0) bench::fail("scan_mode: hresetn left ahb_hreadyout high");
    if (checking && !scan_mode && ahb_hreadyout !== previous)
      bench::fail("hresetn fell between hclk edges and changed ahb_hreadyout at once, before the next edge");
    fork
      hclk_reset_after_edge();
    join_none
  endtask

  task automatic hclk_reset_after_edge();
    @(posedge hclk);
    #0.001;
    if (checking && ahb_hreadyout !== 1'b0) bench::fail("ahb_hreadyout high after the first hclk edge of hresetn");
  endtask

  task automatic release_hclk_reset();
    hresetn = 1'b1;
    bench::hclk_reset_released();
  endtask

  task automatic hclk_reset(int cycles);
    @(posedge hclk);
    #0.1;
    assert_hclk_reset();
    repeat (cycles) @(posedge hclk);
    #0.1;
    release_hclk_reset();
  endtask

  // Both at once, each released after its own minimum length, with an access
  // on each side in the first cycle after its reset ends
  task automatic both_resets(bit access = 0, logic [11:0] address = REG_DEADZONE, logic [31:0] data = '0);
    @(posedge clk);
    #0.1;
    assert_clk_reset();
    assert_hclk_reset();
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1;
        release_clk_reset();
        if (access) begin
          bench::queue_tile(0, 128);
          bench::queue_tile(1, 128);
          u_source.offer_now();
          send_sets(LENGTHS_REALISTIC);
          offer_sets_now();
        end
      end
      begin
        repeat (8) @(posedge hclk);
        #0.1;
        release_hclk_reset();
        if (access) write_register(address, data);
      end
    join
  endtask

  task automatic offer_sets_now();
    coder[0].u_coder.offer_now();
    coder[1].u_coder.offer_now();
    coder[2].u_coder.offer_now();
    coder[3].u_coder.offer_now();
  endtask

  // Common steps

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_units(longint count);
    longint limit = cycle + 40000;
    while (units_accepted < count && cycle < limit) @(posedge clk);
    if (units_accepted < count) bench::fail($sformatf("only %0d of %0d units were taken", units_accepted, count));
  endtask

  task automatic wait_landed();
    while ($realtime < held_ready_ns) @(posedge clk);
  endtask

  task automatic wait_sets(int limit_cycles = 20000);
    longint limit = cycle + limit_cycles;
    while (!bench::coders_idle() && cycle < limit) @(posedge clk);
    if (!bench::coders_idle()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (coder_sets_done[lane] != coder_sets_requested[lane])
          bench::fail($sformatf("lane %s: %0d of %0d code-length sets taken", bench::lane_name(lane), coder_sets_done[lane], coder_sets_requested[lane]));
      end
    end
  endtask

  task automatic send_sets(int kind);
    for (int lane = 0; lane < LANES; lane++) bench::request_set(lane, bench::new_set(kind));
  endtask

  task automatic configure(configuration_t setup, bit commit = 1);
    transfer_t list[$];
    for (int field = 0; field < FIELDS; field++) list.push_back(u_ahb.word_transfer(REG_CONTROL + 12'(4 * field), 1, setup[field]));
    if (commit) list.push_back(u_ahb.word_transfer(REG_COMMIT, 1, 32'h1));
    u_ahb.burst(list);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic check_registers(string what);
    for (int field = 0; field < FIELDS; field++) u_ahb.read_check(REG_CONTROL + 12'(4 * field), fields[field], what);
    u_ahb.read_check(REG_ID, bench::expected_register(REG_ID), what);
  endtask

  task automatic check_status(string what);
    logic [31:0] status;
    wait_landed();
    repeat (80) @(posedge hclk);
    u_ahb.read(REG_STATUS, status);
    if (status !== bench::expected_status()) bench::fail($sformatf("%s: STATUS reads %08h, expected %08h", what, status, bench::expected_status()));
  endtask

  // Waits until the queue is offered, every closed tile read and every set taken
  task automatic finish_traffic(string what, int limit_cycles = 30000);
    longint limit = cycle + limit_cycles;
    while (unit_queue.size() > 0 && cycle < limit) @(posedge clk);
    while (!(bench::everything_read() && bench::coders_idle()) && cycle < limit) @(posedge clk);
    if (unit_queue.size() > 0) bench::fail($sformatf("%s: %0d units never taken", what, unit_queue.size()));
    if (!bench::everything_read()) bench::fail($sformatf("%s: tiles not read within %0d cycles, read/closed:%s", what, limit_cycles, bench::unread()));
    wait_sets(200);
    wait_clk(8);
  endtask

  // Reads the default of RATE_ENTRIES from the top, as the vector generator does
  function automatic int read_rate_entries();
    int    file;
    string line;
    int    position;
    int    value = -1;
    file = $fopen("rtl/cerise_rdoq.sv", "r");
    if (file == 0) return -1;
    while (!$feof(file) && value < 0) begin
      if ($fgets(line, file) == 0) break;
      position = bench::find(line, "parameter int RATE_ENTRIES");
      if (position < 0) continue;
      position = bench::find(line, "=");
      if (position < 0) continue;
      position++;
      while (position < line.len() && line[position] == " ") position++;
      value = 0;
      while (position < line.len() && line[position] >= "0" && line[position] <= "9") begin
        value = value * 10 + int'(line[position] - "0");
        position++;
      end
    end
    $fclose(file);
    return value;
  endfunction

  // Releases the resets held since time 0 and loads a configuration and tables
  task automatic start(configuration_t setup, int set_kind, bit write_configuration = 1);
    logic [31:0] id;
    repeat (20) @(posedge clk);
    #0.1;
    release_clk_reset();
    release_hclk_reset();
    checking = 1;
    u_ahb.read(REG_ID, id);
    revision = int'(id[7:0]);
    if (id[31:8] != 24'h435244 || (revision != 1 && revision != 2)) begin
      bench::fail($sformatf("ID reads %08h", id));
      revision = 1;
    end
    if (write_configuration) configure(setup);
    if (set_kind >= 0) begin
      send_sets(set_kind);
      wait_sets();
    end
    wait_landed();
  endtask

  task automatic all_coders(int ready_percent, int auto_kind, int gap_percent = 0);
    for (int lane = 0; lane < LANES; lane++) begin
      coder_ready_percent[lane] = ready_percent;
      coder_auto_kind[lane] = auto_kind;
      coder_gap_percent[lane] = gap_percent;
    end
  endtask

  function automatic void report_figures(string prefix);
    $display("FIGURE %s_latency_cycles %0d", prefix, latency_max);
    $display("FIGURE %s_drain_cycles %0d", prefix, drain_max);
    $display("FIGURE %s_full_to_read_cycles %0d", prefix, start_max);
  endfunction

  // Runs

  task automatic test_workload();
    configuration_t setup = bench::make_configuration(1, 20, 28, 28, 10, 20, 'h443);
    int rate;
    start(setup, LENGTHS_REALISTIC);
    all_coders(100, LENGTHS_REALISTIC);
    measure_latency = 1;
    window_open = 1;

    // Part of an 8K frame: full tiles, the bottom-row tiles, then the next frame
    bench::queue_tile(0, 2048);
    bench::queue_tile(0, 2048);
    bench::queue_tile(0, 1024);
    bench::queue_tile(0, 1024);
    bench::queue_tile(1, 2048);
    bench::queue_tile(1, 1536);
    bench::queue_tile(2, 2048);
    bench::queue_tile(2, 1536);
    bench::queue_tile(0, 2048);

    // One picture's new configuration, written mid-frame
    wait_units(1000);
    write_register(REG_LAMBDA, 24);
    write_register(REG_COMMIT, 1);

    finish_traffic("workload", 60000);
    window_open = 0;
    rate = window_units == 0 ? 0 : int'(1000 * window_units / (window_last - window_first + 1));
    $display("FIGURE units_per_kcycle %0d", rate);
    $display("FIGURE workload_start_ns %0d", int'(window_first_ns));
    $display("FIGURE workload_end_ns %0d", int'(window_last_ns));
    report_figures("workload");
    bench::note($sformatf("%0d units in %0d cycles", window_units, window_last - window_first + 1));
    if (rate < 1000) bench::fail($sformatf("throughput %0d units per 1000 cycles, below 1000", rate));
    check_status("workload");
  endtask

  task automatic test_latency84();
    configuration_t setup = bench::make_configuration(1, 20, 28, 28, 10, 20, 'h443);
    start(setup, LENGTHS_NONMONOTONE);
    all_coders(100, LENGTHS_NONMONOTONE);
    measure_latency = 1;
    source_load_percent = 84;
    bench::queue_tile(0, 2048);
    bench::queue_tile(0, 2048);
    bench::queue_tile(1, 1024);
    bench::queue_tile(2, 1024);
    finish_traffic("latency84", 40000);
    report_figures("latency84");
    check_status("latency84");
  endtask

  task automatic test_slow_coder();
    configuration_t setup = bench::make_configuration(1, 16, 24, 24, 8, 16, 'h443);
    start(setup, LENGTHS_REALISTIC);
    all_coders(100, LENGTHS_REALISTIC, 20);
    coder_ready_percent[1] = 35;
    coder_ready_percent[2] = 90;
    coder_pause_per_mille[2] = 4;
    coder_pause_min[2] = 200;
    coder_pause_max[2] = 1200;
    coder_ready_percent[3] = 60;
    coder_pause_per_mille[3] = 2;
    coder_pause_min[3] = 50;
    coder_pause_max[3] = 300;
    source_drop_percent = 10;
    hold_cycles = 0;
    bench::queue_tile(0, 1024);
    bench::queue_tile(0, 512);
    bench::queue_tile(1, 512);
    bench::queue_tile(2, 256);
    bench::queue_tile(0, 2048);
    bench::queue_tile(1, 256);
    bench::queue_tile(2, 256);
    finish_traffic("slow coder", 200000);
    $display("FIGURE slow_coder_hold_cycles %0d", hold_cycles);
    if (hold_cycles == 0) bench::fail("the bank hold never fired with a slow coder");
    check_status("slow coder");
  endtask

  typedef struct {
    string    name;
    int       units[$];
    bit       starts[$];
    bit       lasts[$];
    bit [3:0] errors;
  } framing_case_t;

  function automatic void add_tile(ref framing_case_t item, input int units, input bit start, input bit last);
    item.units.push_back(units);
    item.starts.push_back(start);
    item.lasts.push_back(last);
  endfunction

  task automatic test_framing();
    configuration_t setup = bench::make_configuration(1, 16, 20, 20, 8, 12, 'h333);
    framing_case_t cases[$];
    framing_case_t item;
    int short_tiles[$] = '{1, 2, 9, 31, 33, 1, 7, 1, 64};

    // Each case of the spec's table, and the error bits it sets
    item = '{name: "tile start while a tile is open", errors: 4'b0001, default: '{}};
    add_tile(item, 64, 1, 0);
    add_tile(item, 64, 1, 1);
    cases.push_back(item);
    item = '{name: "tile start after 100 units", errors: 4'b1001, default: '{}};
    add_tile(item, 100, 1, 0);
    add_tile(item, 64, 1, 1);
    cases.push_back(item);
    item = '{name: "unit while no tile is open", errors: 4'b0010, default: '{}};
    add_tile(item, 64, 1, 1);
    add_tile(item, 64, 0, 1);
    cases.push_back(item);
    item = '{name: "2048 units without a last", errors: 4'b0100, default: '{}};
    add_tile(item, 2048, 1, 0);
    add_tile(item, 64, 1, 1);
    cases.push_back(item);
    item = '{name: "a tile of 100 units", errors: 4'b1000, default: '{}};
    add_tile(item, 100, 1, 1);
    add_tile(item, 64, 1, 1);
    cases.push_back(item);
    item = '{name: "a one-unit tile", errors: 4'b1000, default: '{}};
    add_tile(item, 1, 1, 1);
    add_tile(item, 64, 1, 1);
    cases.push_back(item);
    item = '{name: "short tiles back to back", errors: 4'b1000, default: '{}};
    foreach (short_tiles[t]) add_tile(item, short_tiles[t], 1, 1);
    cases.push_back(item);

    start(setup, LENGTHS_REALISTIC);
    all_coders(100, -1);
    foreach (cases[i]) begin
      if (i > 0) begin
        clk_reset(16);
        send_sets(LENGTHS_REALISTIC);
        wait_sets();
      end
      foreach (cases[i].units[t]) bench::queue_tile(t % 3, cases[i].units[t], DATA_REALISTIC, cases[i].starts[t], cases[i].lasts[t]);
      finish_traffic(cases[i].name, 20000);
      if (frame_errors != cases[i].errors)
        bench::fail($sformatf("bench reference: %s gives framing bits %04b, the spec's table %04b", cases[i].name, frame_errors, cases[i].errors));
      check_status(cases[i].name);
    end
  endtask

  task automatic test_tables();
    configuration_t setup = bench::make_configuration(1, 12, 16, 16, 6, 8, 'h333);
    localparam int TILE = 160;
    localparam int FIRST_OFFSET = -1;
    localparam int OFFSETS = 14;
    int boundary_set[LANES][OFFSETS];
    int next_set[LANES][OFFSETS];
    longint base;
    longint hold_before;

    start(setup, LENGTHS_UNIFORM);
    all_coders(100, -1);

    // R9: sets completing around a tile start, the next set sent at once. A
    // lead-in tile lets the first set load before its tile start.
    bench::queue_tile(0, TILE);
    base = units_accepted + TILE;
    for (int i = 0; i < OFFSETS; i++) begin
      bench::queue_tile(0, TILE);
      bench::queue_tile(1, TILE);
      bench::queue_tile(2, TILE);
      for (int lane = 0; lane < LANES; lane++) begin
        boundary_set[lane][i] = bench::new_set(LENGTHS_UNIFORM);
        next_set[lane][i] = bench::new_set(LENGTHS_UNIFORM);
        bench::request_set(lane, boundary_set[lane][i], LENGTHS, base + 3 * TILE * i + FIRST_OFFSET + i - 1);
        bench::request_set(lane, next_set[lane][i]);
      end
    end
    finish_traffic("sets around tile starts", 3 * TILE * (OFFSETS + 1) + 4000);
    for (int lane = 0; lane < LANES; lane++) begin
      int switched = -100;
      for (int i = 0; i < OFFSETS; i++) begin
        tile_t tile = tiles[1 + 3 * i];
        bit taken = 0;
        bit kept = 0;
        if (!set_used[lane].exists(boundary_set[lane][i]))
          bench::fail($sformatf("lane %s: the set completing %0d cycles after a tile start was never used", bench::lane_name(lane), FIRST_OFFSET + i));
        if (!set_used[lane].exists(next_set[lane][i]))
          bench::fail($sformatf("lane %s: the set sent after the one completing at %0d was never used", bench::lane_name(lane), FIRST_OFFSET + i));
        foreach (tile.candidates[lane][k]) begin
          if (!tile.candidates[lane][k].alive) continue;
          if (tile.candidates[lane][k].set_id == boundary_set[lane][i]) taken = 1;
          else kept = 1;
        end

        // Levels that both sets give alike decide nothing
        if (taken == kept) continue;
        if (kept && switched == -100) switched = FIRST_OFFSET + i;
        if (taken && FIRST_OFFSET + i > bench::swap_lead())
          bench::fail($sformatf("lane %s: a set whose last beat came %0d cycles after a tile's first unit was used by that tile", bench::lane_name(lane),
                                FIRST_OFFSET + i));
        if (kept && FIRST_OFFSET + i <= bench::swap_lead())
          bench::fail($sformatf("lane %s: a set whose last beat came %0d cycles after a tile's first unit waited for the next tile",
                                bench::lane_name(lane), FIRST_OFFSET + i));
      end
      $display("FIGURE tables_wait_offset_%s %0d", bench::lane_name(lane), switched);
    end

    // S1: a coder that returns lengths before reading on, at the stream's end
    for (int lane = 0; lane < LANES; lane++) begin
      coder_sequential[lane] = 1;
      coder_auto_kind[lane] = LENGTHS_REALISTIC;
      coder_hold[lane] = 1;
    end
    hold_before = hold_cycles;
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 256);
    bench::queue_tile(2, 256);
    wait_clk(900);
    if (hold_cycles == hold_before) bench::fail("end of stream: the third tile was not held while two banks were full");
    for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
    finish_traffic("end of stream", 20000);
    for (int lane = 0; lane < LANES; lane++) begin
      coder_sequential[lane] = 0;
      coder_auto_kind[lane] = -1;
    end

    // R11: sets of 143, 1, 145 and 150 beats are discarded with the lane's error bit
    bench::request_set(0, bench::new_set(LENGTHS_UNIFORM), 143);
    bench::request_set(2, bench::new_set(LENGTHS_UNIFORM), 1);
    wait_sets();
    check_status("sets of 143 and 1 beats");
    bench::request_set(1, bench::new_set(LENGTHS_UNIFORM), 145);
    bench::request_set(3, bench::new_set(LENGTHS_UNIFORM), 150);
    wait_sets();
    check_status("sets of 145 and 150 beats");
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 128);
    finish_traffic("after discarded sets");
    send_sets(LENGTHS_UNIFORM);
    wait_sets();
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 128);
    finish_traffic("after a whole set");

    // R8: lambda changes at a frame start while a set loads across it
    base = units_accepted;
    bench::queue_tile(0, 384);
    bench::queue_tile(1, 128);
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    wait_units(base + 20);
    write_register(REG_LAMBDA, 40);
    write_register(REG_COMMIT, 1);
    wait_units(base + 512 - 70);
    send_sets(LENGTHS_UNIFORM);
    finish_traffic("lambda change during a load");
    check_status("tables");

    // rst_n clears the load error bits
    clk_reset(16);
    check_status("tables after rst_n");

    // S1 after rst_n: with no tile open yet, a complete set becomes active at
    // once, so a second set sent behind it waits only the one cycle of
    // cl_X_ready low
    send_sets(LENGTHS_UNIFORM);
    send_sets(LENGTHS_UNIFORM);
    check_set_gap("two sets after rst_n", 2);
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    finish_traffic("two sets after rst_n");
    check_status("two sets after rst_n");

    // S1 after a tile has left the trellis: first a one-unit tile, which the
    // framing rules close with ERR_LENGTH, then the 64-unit tile that the
    // first case ends with
    bench::queue_tile(0, 1, DATA_REALISTIC, 1, 1);
    finish_traffic("one-unit tile");
    if (frame_errors != 4'b1000)
      bench::fail($sformatf("bench reference: a one-unit tile gives framing bits %04b, the spec's table 1000", frame_errors));
    sets_with_no_tile_open("two sets after a one-unit tile");
    sets_with_no_tile_open("two sets after a 64-unit tile");

    // A pause after every length leaves each beat in the lane's input register
    // for a second cycle, which must not write its entry again
    for (int lane = 0; lane < LANES; lane++) coder_pause_every_beat[lane] = 1;
    send_sets(LENGTHS_UNIFORM);
    wait_sets();
    for (int lane = 0; lane < LANES; lane++) coder_pause_every_beat[lane] = 0;
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 256);
    finish_traffic("sets with a pause after every length");

    short_tiles_returning_coder();
    set_during_hold();
    sets_dropped_in_hold();
    returning_coder_64();
    sets_after_awaited_bank();
    set_at_hold_start();
  endtask

  // Two sets back to back with the input idle and no tile open. The first
  // becomes active at once, so the second waits only the one cycle of
  // cl_X_ready low, and a 64-unit tile queued once it is taken must use it.
  task automatic sets_with_no_tile_open(string what);
    int    first_set[LANES];
    int    second_set[LANES];
    tile_t tile;

    for (int lane = 0; lane < LANES; lane++) begin
      first_set[lane] = bench::new_set(LENGTHS_UNIFORM);
      second_set[lane] = bench::new_set(LENGTHS_UNIFORM);
      bench::request_set(lane, first_set[lane]);
      bench::request_set(lane, second_set[lane]);
    end
    check_set_gap(what, 2);
    wait_sets(2 * LENGTHS);
    bench::queue_tile(0, 64);
    finish_traffic(what);
    tile = tiles[$];
    for (int lane = 0; lane < LANES; lane++) begin
      if (tile.candidates[lane].size() != 1 || tile.candidates[lane][0].set_id != second_set[lane])
        bench::fail($sformatf("%s: lane %s tile %0d used table set %0d (%0d possible), expected the second set sent, %0d", what,
                              bench::lane_name(lane), tile.index, tile.candidates[lane].size() > 0 ? tile.candidates[lane][0].set_id : -1,
                              tile.candidates[lane].size(), second_set[lane]));
    end
    check_status(what);
  endtask

  // Short tiles back to back after rst_n, with a coder that reads a whole
  // tile, returns its 144 lengths with rd_X_ready low until all are taken, and
  // only then reads the next tile. The block must take every unit and length
  // and every tile must be read.
  task automatic short_tiles_returning_coder();
    int sequences[3][5] = '{'{16, 8, 8, 33, 40}, '{33, 32, 40, 33, 128}, '{31, 31, 31, 2, 40}};

    foreach (sequences[i]) begin
      string what = $sformatf("tiles of %0d, %0d, %0d, %0d and %0d units with a coder that returns each set before reading on", sequences[i][0],
                              sequences[i][1], sequences[i][2], sequences[i][3], sequences[i][4]);
      clk_reset(16);
      for (int lane = 0; lane < LANES; lane++) begin
        coder_sequential[lane] = 1;
        coder_auto_kind[lane] = LENGTHS_REALISTIC;
      end
      foreach (sequences[i][t]) bench::queue_tile(t % 3, sequences[i][t]);
      finish_traffic(what, 6000);
      for (int lane = 0; lane < LANES; lane++) begin
        coder_sequential[lane] = 0;
        coder_auto_kind[lane] = -1;
      end
      check_status(what);
    end
  endtask

  function automatic int coder_beats(int lane);
    case (lane)
      0: return coder[0].u_coder.beat;
      1: return coder[1].u_coder.beat;
      2: return coder[2].u_coder.beat;
      default: return coder[3].u_coder.beat;
    endcase
  endfunction

  // Sets of lengths for the hold cases: every length 0, every value dearer than
  // any distortion of the moderate coefficients, and values of 10 bits
  function automatic int hold_case_set(int value_length);
    int lengths[LENGTHS];
    for (int i = 0; i < LENGTHS; i++) lengths[i] = i < 96 ? value_length : 0;
    return bench::register_set(lengths);
  endfunction

  // Tiles that fill both banks with the coder not reading, then a 32-unit
  // tile whose first word write claims a full bank, so the bank hold starts
  // 12 cycles after its last unit (13 in final). A short tile after a gap of
  // idle cycles and a 64-unit tile follow, so the hold freezes the 64-unit
  // tile's first unit at a point that the gap sets. Gives that tile's index
  // and the write side in the hold.
  task automatic fill_banks_and_hold(int gap, int middle_units, output int held_tile, output longint hold_write_side);
    longint limit;
    for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 1;
    bench::queue_tile(0, 64, DATA_MODERATE);
    bench::queue_tile(1, 64, DATA_MODERATE);
    bench::queue_tile(2, 32, DATA_MODERATE);
    bench::queue_tile(1, middle_units, DATA_MODERATE);
    unit_queue[unit_queue.size() - middle_units].delay = gap;
    bench::queue_tile(0, 64, DATA_MODERATE);
    held_tile = tiles.size() + 4;
    limit = cycle + 2000;
    while (!(tiles.size() > held_tile && !tu_ready) && cycle < limit) @(posedge clk);
    wait_clk(4);
    #0.1;
    hold_write_side = write_side;
    if (tu_ready) bench::fail($sformatf("hold case with a gap of %0d: the bank hold did not start", gap));
  endtask

  // A set that completes in the bank hold while the next tile's first unit
  // waits in front of the table read is used by that tile: with every value
  // costing 63 bits at lambda 40 its levels are all 0. A first unit that has
  // already read the tables keeps the set that was active (levels 1 to 3).
  task automatic set_during_hold();
    configuration_t setup = bench::make_configuration(1, 8, 8, 8, 4, 40, 'h000);

    configure(setup);
    wait_landed();
    for (int gap = 1; gap <= 5; gap++) begin
      int     zero_set[LANES];
      int     dear_set[LANES];
      int     behind_set[LANES];
      int     after_tile;
      longint limit;
      int     held_tile;
      longint hold_write_side;
      int     steps;
      bit     expect_new;

      clk_reset(16);
      for (int lane = 0; lane < LANES; lane++) begin
        zero_set[lane] = hold_case_set(0);
        dear_set[lane] = hold_case_set(63);
        behind_set[lane] = hold_case_set(10);
        bench::request_set(lane, zero_set[lane]);
      end
      wait_sets();
      fill_banks_and_hold(gap, 1, held_tile, hold_write_side);
      wait_clk(300);
      for (int lane = 0; lane < LANES; lane++) begin
        bench::request_set(lane, dear_set[lane]);
        bench::request_set(lane, behind_set[lane], LENGTHS, units_accepted + unit_queue.size() - 4);
      end
      limit = cycle + 600;
      while (cycle < limit) begin
        bit taken = 1;
        for (int lane = 0; lane < LANES; lane++) taken &= coder_sets_done[lane] >= coder_sets_requested[lane] - 1;
        if (taken) break;
        @(posedge clk);
      end
      if (tu_ready) bench::fail($sformatf("hold case with a gap of %0d: the hold ended before the set was complete", gap));
      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
      finish_traffic($sformatf("set completing in the hold, gap of %0d", gap));
      after_tile = tiles.size();
      bench::queue_tile(2, 64, DATA_MODERATE);
      finish_traffic($sformatf("tile after the hold, gap of %0d", gap));

      // Write-side cycles from the first unit to the hold. It reads the tables
      // 7 cycles after it is taken (8 in final), so up to that many it has not.
      steps = int'(hold_write_side - tiles[held_tile].first_write_side);
      expect_new = steps <= bench::swap_lead() + HOLD_CREDIT;
      for (int lane = 0; lane < LANES; lane++) begin
        bit used_new = 0;
        bit used_old = 0;
        foreach (tiles[held_tile].candidates[lane][k]) begin
          if (!tiles[held_tile].candidates[lane][k].alive) continue;
          if (tiles[held_tile].candidates[lane][k].set_id == dear_set[lane]) used_new = 1;
          if (tiles[held_tile].candidates[lane][k].set_id == zero_set[lane]) used_old = 1;
        end
        if (expect_new && !used_new)
          bench::fail($sformatf("lane %s: a set that completed in the hold was not used by the tile whose first unit was taken %0d cycles before it",
                                bench::lane_name(lane), steps));
        if (!expect_new && !used_old)
          bench::fail($sformatf("lane %s: a set that completed in the hold was used by the tile whose first unit was taken %0d cycles before it",
                                bench::lane_name(lane), steps));

        // The next set's first length comes in the cycle after the set's last:
        // the cycle of its swap when the held tile uses it, which keeps the next
        // set, and else a cycle in which it still waits, which drops the next set
        used_new = 0;
        foreach (tiles[after_tile].candidates[lane][k]) begin
          if (tiles[after_tile].candidates[lane][k].alive && tiles[after_tile].candidates[lane][k].set_id == behind_set[lane]) used_new = 1;
        end
        if (expect_new && !used_new)
          bench::fail($sformatf("lane %s, gap of %0d: a set whose first length came in the cycle of the swap in the hold was not used by the next tile",
                                bench::lane_name(lane), gap));
        if (!expect_new && set_used[lane].exists(behind_set[lane]))
          bench::fail($sformatf("lane %s, gap of %0d: a set whose first length came in the hold while a set waited was used", bench::lane_name(lane), gap));
      end
      if (expect_new) bench::note($sformatf("hold case with a gap of %0d: first unit taken %0d cycles before the hold, the new set used", gap, steps));
      else bench::note($sformatf("hold case with a gap of %0d: first unit taken %0d cycles before the hold, the new set not used", gap, steps));
    end
  endtask

  // While a lane's own bank keeps the bank hold on, cl_X_ready stays high with
  // a set waiting, and a set whose first beat is taken then is dropped whole:
  // cl_X_ready stays high up to its last beat, it is never used, and the
  // waiting set stays. An 8-unit tile open in the lookup keeps the first set
  // waiting, and the held tile's first unit was taken 3 cycles before the
  // hold, so the held tile uses the first set. The second set is taken whole
  // in the hold, or 60 beats in the hold and the rest after it. In the first
  // case a set of 143 lengths follows in lane D, also in the hold, which is
  // dropped too and sets that lane's load error. One lane's coder reads both
  // its banks before the second set is sent, so its bank no longer keeps the
  // hold on: there cl_X_ready stays low until the first set becomes active,
  // and the second set is stored and used by a later tile.
  task automatic sets_dropped_in_hold();
    for (int complete = 1; complete >= 0; complete--) begin
      int     zero_set[LANES];
      int     dear_set[LANES];
      int     middle_set[LANES];
      int     short_set;
      int     held_tile;
      int     free_lane = complete ? 1 : 2;
      longint hold_write_side;
      longint limit;
      bit     loading;
      bit     watching;
      bit     low_seen;
      bit     stalled[LANES] = '{default: 0};
      bit     cut[LANES] = '{default: 0};
      string  what;

      if (complete) what = "second set complete in the hold";
      else what = "second set loading when the hold ends";

      clk_reset(16);
      for (int lane = 0; lane < LANES; lane++) begin
        zero_set[lane] = hold_case_set(0);
        dear_set[lane] = hold_case_set(63);
        middle_set[lane] = hold_case_set(10);
        bench::request_set(lane, zero_set[lane]);
      end
      wait_sets();
      fill_banks_and_hold(0, 8, held_tile, hold_write_side);
      bench::queue_tile(1, 64, DATA_MODERATE);
      wait_clk(100);
      for (int lane = 0; lane < LANES; lane++) bench::request_set(lane, dear_set[lane]);
      wait_sets(600);

      // One coder reads its two full banks
      coder_hold[free_lane] = 0;
      limit = cycle + 400;
      while (read_tile[free_lane] < held_tile - 2 && cycle < limit) @(posedge clk);
      wait_clk(20);
      if (read_tile[free_lane] < held_tile - 2 || tu_ready)
        bench::fail($sformatf("%s: lane %s did not read its full banks in the hold", what, bench::lane_name(free_lane)));
      for (int lane = 0; lane < LANES; lane++) bench::request_set(lane, middle_set[lane]);
      if (complete) begin
        short_set = bench::new_set(LENGTHS_UNIFORM);
        bench::request_set(3, short_set, 143);
      end

      // The second set's beats are taken in the hold, all of them or 60, in
      // every lane whose bank keeps the hold on; none in the other
      limit = cycle + 600;
      loading = 0;
      low_seen = 0;
      while (!loading && cycle < limit) begin
        @(posedge clk);
        loading = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == free_lane) continue;
          if (complete) loading &= coder_sets_done[lane] == coder_sets_requested[lane];
          else loading &= coder_beats(lane) >= 60;
          if (cl_valid[lane] && !cl_ready[lane]) stalled[lane] = 1;
        end
        if (cl_ready[free_lane]) low_seen = 1;
      end
      if (coder_beats(free_lane) != 0 || coder_sets_done[free_lane] != coder_sets_requested[free_lane] - 1)
        bench::fail($sformatf("lane %s, %s: a length was taken with a set waiting and the lane's bank empty", bench::lane_name(free_lane), what));
      if (!loading || tu_ready) bench::fail($sformatf("%s: the second set was not taken while a set waited in the hold", what));
      if (low_seen) bench::fail($sformatf("lane %s, %s: cl_X_ready high in the hold with a set waiting and the lane's bank empty", bench::lane_name(free_lane), what));

      // A set being dropped keeps cl_X_ready high up to its last beat, also after the hold
      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
      limit = cycle + 400;
      watching = 1;
      while (watching && cycle < limit) begin
        @(posedge clk);
        watching = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == free_lane || coder_sets_done[lane] == coder_sets_requested[lane]) continue;
          watching = 1;
          if (cl_valid[lane] && !cl_ready[lane]) cut[lane] = 1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (stalled[lane]) bench::fail($sformatf("lane %s, %s: cl_X_ready low in the hold while its bank keeps the hold on", bench::lane_name(lane), what));
        if (cut[lane]) bench::fail($sformatf("lane %s, %s: cl_X_ready low before the last beat of a set being dropped", bench::lane_name(lane), what));
      end
      finish_traffic(what);

      for (int lane = 0; lane < LANES; lane++) begin
        bit used = 0;
        int status = bench::set_dropped(lane, middle_set[lane]);
        foreach (tiles[held_tile].candidates[lane][k]) begin
          if (tiles[held_tile].candidates[lane][k].alive && tiles[held_tile].candidates[lane][k].set_id == dear_set[lane]) used = 1;
        end
        if (!used) bench::fail($sformatf("lane %s, %s: the held tile did not use the set that waited in the hold", bench::lane_name(lane), what));
        if (lane != free_lane && set_used[lane].exists(middle_set[lane]))
          bench::fail($sformatf("lane %s, %s: the set taken in the hold was used", bench::lane_name(lane), what));
        if (lane != free_lane && status != 1)
          bench::fail($sformatf("lane %s, %s: the bench reference gives %0d for the drop of the set taken in the hold, expected 1", bench::lane_name(lane), what, status));
        if (lane == free_lane && status != 0)
          bench::fail($sformatf("lane %s, %s: the bench reference gives %0d for the drop of the set sent behind a waiting set, expected 0", bench::lane_name(lane), what, status));
      end
      check_status(what);

      // The lane whose bank was empty stored its second set, which the next tile uses
      bench::queue_tile(0, 64, DATA_MODERATE);
      finish_traffic($sformatf("%s, tile after", what));
      if (!set_used[free_lane].exists(middle_set[free_lane]))
        bench::fail($sformatf("lane %s, %s: the set sent behind the waiting set with the lane's bank empty was never used", bench::lane_name(free_lane), what));
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != free_lane && set_used[lane].exists(middle_set[lane]))
          bench::fail($sformatf("lane %s, %s: the set taken in the hold was used", bench::lane_name(lane), what));
      end
    end
  endtask

  // 64-unit Y tiles back to back. The lane A coder reads a tile at one beat a
  // cycle, or one in two, offers its 144 lengths in the cycle after it takes
  // the tile's last beat, and reads the next tile only once they are taken;
  // the coders of lanes H, V and D are always ready and return no lengths.
  // Most sets then arrive in a bank hold behind a waiting set. The waiting set
  // must still become active: from the fifth tile on, every lane A tile is
  // quantized with a table, its levels equal to the bench reference's for a
  // stored set, and the reference itself may not offer "no table" there.
  task automatic returning_coder_64();
    localparam int TILES = 18;
    localparam int SETTLE = 4;
    for (int period = 1; period <= 2; period++) begin
      string what = $sformatf("64-unit tiles with a lane A coder that reads 1 beat in %0d and returns each set at once", period);
      int    changed = 0;
      longint holds = hold_cycles;

      clk_reset(16);
      all_coders(100, -1);
      coder_sequential[0] = 1;
      coder_auto_kind[0] = LENGTHS_REALISTIC;
      coder_ready_period[0] = period;
      for (int t = 0; t < TILES; t++) bench::queue_tile(0, 64);
      finish_traffic(what, 20000);
      coder_sequential[0] = 0;
      coder_auto_kind[0] = -1;
      coder_ready_period[0] = 0;
      if (tiles.size() < TILES) bench::fail($sformatf("%s: %0d tiles seen", what, tiles.size()));
      if (hold_cycles == holds) bench::fail($sformatf("%s: the bank hold never fired", what));
      for (int t = SETTLE; t < TILES && t < tiles.size(); t++) begin
        tile_t      tile = tiles[t];
        candidate_t plain = new();
        bit         no_table = 0;
        bit         with_table = 0;
        bit         differs = 0;
        if (!tile.computed[0]) begin
          bench::fail($sformatf("%s: lane A tile %0d was not checked", what, t));
          continue;
        end
        plain.set_id = -1;
        bench::tile_levels(tile, 0, plain);
        foreach (tile.candidates[0][k]) begin
          if (tile.candidates[0][k].set_id < 0) no_table = 1;
          else if (tile.candidates[0][k].alive) begin
            with_table = 1;
            if (tile.candidates[0][k].levels != plain.levels) differs = 1;
          end
        end
        changed += differs;
        if (no_table) bench::fail($sformatf("%s: for lane A tile %0d the bench reference accepts no table, with a set complete before it", what, t));
        if (!with_table) bench::fail($sformatf("%s: lane A tile %0d was not quantized with a table", what, t));
      end
      if (changed < (TILES - SETTLE) / 2)
        bench::fail($sformatf("%s: only %0d lane A tiles have levels that their table changes", what, changed));
      bench::note($sformatf("%s: %0d tiles, %0d of the last %0d with levels that the table changes, %s", what, tiles.size(), changed, TILES - SETTLE,
                            bench::drop_summary()));
    end
  endtask

  // cl_X_ready in the recorded cycles after a lane took a tile's last beat. In
  // a hold that is the cycle after the lane emptied the awaited bank, so with
  // a set waiting cl_X_ready must be low. Counts those cycles at the start of
  // a hold (0), inside it (1) and in its last cycle (2), and the cycles where
  // the reference cannot tell whether a set waits.
  function automatic void check_after_last(output int waited[3], output int unsure);
    waited = '{default: 0};
    unsure = 0;
    foreach (after_last[i]) begin
      after_last_t item = after_last[i];
      completion_t at;
      int          waiting;
      if (bench::moved_at(item.cycle)) continue;
      if (bench::awaited_bank_occupied(item.lane, item.cycle))
        bench::fail($sformatf("lane %s: the reference keeps the awaited bank in cycle %0d, after the lane took its last beat", bench::lane_name(item.lane),
                              item.cycle));
      at.set_id = -1;
      at.cycle = item.cycle;
      at.write_side = item.write_side;
      waiting = bench::set_waiting(item.lane, at);
      if (waiting == 2) unsure++;
      if (waiting != 1) continue;
      if (bench::moved_at(item.cycle - 1)) waited[0]++;
      else if (bench::moved_at(item.cycle + 1)) waited[2]++;
      else waited[1]++;
      if (item.ready)
        bench::fail($sformatf("lane %s: cl_X_ready high in cycle %0d of a hold, after the lane took the awaited bank's last beat, with a set waiting",
                              bench::lane_name(item.lane), item.cycle));
    end
  endfunction

  // Tiles of 64 to 256 units, Y, U and V in turn, back to back, with a coder in
  // every lane that takes a beat on 30 to 70% of cycles, offers a tile's 144
  // lengths in the cycle after it takes that tile's last beat and reads on
  // only once they are taken. The hold then often waits for a bank that a
  // coder empties just before it offers a set while the set before waits, and
  // that set must be stored and used by a later tile. Every set must be
  // stored, with no doubt left in the reference, and every set complete
  // before a later tile's first unit must be used. The reference must name
  // one set for every tile, or two where the newer completed within the swap
  // window of the tile's table read, and no table only before its lane's
  // first set is complete.
  task automatic sets_after_awaited_bank();
    localparam int TILES = 36;
    string  what = "legal tiles with coders that return each set after the last beat";
    longint holds = hold_cycles;
    int     percent[LANES];
    int     waited[3];
    int     unsure;
    int     changed = 0;
    int     compared = 0;
    int     unused = 0;
    int     window = 0;

    clk_reset(16);
    for (int lane = 0; lane < LANES; lane++) begin
      percent[lane] = $urandom_range(70, 30);
      coder_ready_percent[lane] = percent[lane];
      coder_sequential[lane] = 1;
      coder_auto_kind[lane] = LENGTHS_UNIFORM;
    end
    for (int t = 0; t < TILES; t++) bench::queue_tile(t % 3, 64 * $urandom_range(4, 1));
    after_last.delete();
    watch_after_last = 1;
    finish_traffic(what, 60000);
    watch_after_last = 0;
    all_coders(100, -1);
    for (int lane = 0; lane < LANES; lane++) coder_sequential[lane] = 0;
    if (tiles.size() != TILES) bench::fail($sformatf("%s: %0d tiles seen", what, tiles.size()));
    if (hold_cycles == holds) bench::fail($sformatf("%s: the bank hold never fired", what));

    check_after_last(waited, unsure);
    if (waited[2] == 0) bench::fail($sformatf("%s: no set waited in the last cycle of a hold after the awaited bank's last beat", what));

    // Every set stored, and used once a tile starts after it
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (completions[lane][i]) begin
        completion_t done = completions[lane][i];
        int status = bench::dropped_set(lane, i);
        bit expected = 0;
        if (status != 0)
          bench::fail($sformatf("lane %s: the reference gives %0d for the drop of the set begun in cycle %0d, expected 0", bench::lane_name(lane), status,
                                done.start_cycle));
        foreach (tiles[t]) expected |= tiles[t].accept_cycle[0] > done.cycle;
        if (!expected) unused++;
        else if (!set_used[lane].exists(done.set_id))
          bench::fail($sformatf("lane %s: the set begun in cycle %0d and complete in cycle %0d was never used", bench::lane_name(lane), done.start_cycle,
                                done.cycle));
      end
    end

    // The set of each tile, and levels that tell it from the set before
    foreach (tiles[t]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        candidate_t used = null;
        candidate_t previous = new();
        bit         complete = 0;
        foreach (completions[lane][i]) complete |= completions[lane][i].cycle < tiles[t].accept_cycle[0];
        foreach (tiles[t].candidates[lane][k]) begin
          if (tiles[t].candidates[lane][k].set_id < 0 && complete)
            bench::fail($sformatf("lane %s tile %0d: the reference accepts no table, with a set complete before its first unit", bench::lane_name(lane), t));
          if (tiles[t].candidates[lane][k].alive) used = tiles[t].candidates[lane][k];
        end
        if (bench::swap_window_pair(tiles[t], lane)) window++;
        else if (tiles[t].candidates[lane].size() > 1)
          bench::fail($sformatf("lane %s tile %0d: the reference accepts %0d table sets", bench::lane_name(lane), t, tiles[t].candidates[lane].size()));
        if (used == null || used.set_id < 0) continue;
        previous.set_id = -1;
        foreach (completions[lane][i]) begin
          if (completions[lane][i].set_id == used.set_id && i > 0) previous.set_id = completions[lane][i - 1].set_id;
        end
        if (previous.set_id < 0) continue;
        bench::tile_levels(tiles[t], lane, previous);
        compared++;
        if (previous.levels != used.levels) changed++;
      end
    end
    if (changed < compared / 2)
      bench::fail($sformatf("%s: only %0d of %0d tile planes have levels that tell their set from the one before", what, changed, compared));
    bench::note($sformatf("%s: ready %0d, %0d, %0d and %0d%% in lanes A, H, V and D, %0d hold cycles", what, percent[0], percent[1], percent[2],
                          percent[3], hold_cycles - holds));
    bench::note($sformatf("%s: a set waiting after the awaited bank's last beat %0d times inside a hold and %0d in its last cycle, %0d cycles unsure",
                          what, waited[1], waited[2], unsure));
    bench::note($sformatf("%s: %0d of %0d tile planes told apart from the set before, %0d sets complete after the last tile's first unit, %s", what,
                          changed, compared, unused, bench::drop_summary()));
    bench::note($sformatf("%s: %0d tile planes with two sets, the newer complete within the swap window", what, window));
  endtask

  // Lane A's coder takes the last beat of the awaited bank at the edge just
  // before the hold's first cycle, with a set waiting, and offers its next set
  // in that cycle. The other coders keep their banks, so the third 64-unit
  // tile's first word starts the hold. Lane A reads the first tile at full
  // rate from a fixed point after its bank is full, and idle cycles in front
  // of the third tile move the hold until it starts just after that beat.
  // The bank reads again every second cycle while its coder stalls, so only
  // the idle cycles place the beat to the cycle. The waiting set is all 63s
  // and completes just after the third tile's first unit has read the
  // tables, so the 256-unit fourth tile uses it (levels all 0) and the fifth
  // uses the set offered in the hold.
  task automatic set_at_hold_start();
    localparam int ATTEMPTS = 4;
    localparam int READ_DELAY = 60;
    string what = "a set offered in the first cycle of a hold after the awaited bank's last beat";
    int    gap = 4;
    bit    placed = 0;

    for (int attempt = 0; attempt < ATTEMPTS && !placed; attempt++) begin
      int     dear_set;
      int     offered_set;
      longint base;
      longint start;
      longint limit;
      int     miss;
      int     waited[3];
      int     unsure;
      bit     offered = 0;

      clk_reset(16);
      all_coders(100, -1);
      send_sets(LENGTHS_UNIFORM);
      wait_sets();
      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 1;
      base = units_accepted;
      dear_set = hold_case_set(63);
      bench::request_set(0, dear_set, LENGTHS, base + 138);
      coder_sequential[0] = 1;
      coder_auto_kind[0] = LENGTHS_UNIFORM;
      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      bench::queue_tile(2, 64);
      bench::queue_tile(0, 256);
      bench::queue_tile(1, 64);
      unit_queue[128].delay = gap;
      after_last.delete();
      watch_after_last = 1;

      limit = cycle + 2000;
      while (!(tiles.size() > 0 && tiles[0].full_cycle[0] >= 0) && cycle < limit) @(posedge clk);
      wait_clk(READ_DELAY);
      #0.1;
      coder_hold[0] = 0;
      while (coder_sets_requested[0] < 3 && cycle < limit) @(posedge clk);
      coder_auto_kind[0] = -1;
      offered_set = coder_sets_requested[0] == 3 ? next_set_id - 1 : -1;
      wait_clk(20);
      for (int lane = 1; lane < LANES; lane++) coder_hold[lane] = 0;
      finish_traffic(what, 6000);
      watch_after_last = 0;
      coder_sequential[0] = 0;

      // First cycle of the hold, against the cycle after lane A's last beat of the first tile
      if (tiles.size() != 5) begin
        bench::fail($sformatf("%s: %0d tiles seen", what, tiles.size()));
        break;
      end
      start = tiles[2].accept_cycle[0];
      while (start < cycle && bench::moved_at(start)) start++;
      miss = int'(start - 1 - tiles[0].read_done_cycle[0]);
      if (miss != 0) begin
        bench::note($sformatf("%s: with %0d idle cycles lane A's last beat came %0d cycles before the edge ahead of the hold", what, gap, miss));
        gap -= miss;
        if (gap < 0) break;
        continue;
      end
      placed = 1;

      check_after_last(waited, unsure);
      foreach (after_last[i]) offered |= after_last[i].lane == 0 && after_last[i].cycle == start && after_last[i].offered;
      if (!offered) bench::fail($sformatf("%s: lane A did not offer its set in the hold's first cycle", what));
      if (waited[0] != 1 || unsure != 0)
        bench::fail($sformatf("%s: the reference gives %0d such cycles with a set waiting and %0d unsure, expected 1 and 0", what, waited[0], unsure));
      if (!set_used[0].exists(dear_set) || tiles[3].candidates[0].size() != 1 || tiles[3].candidates[0][0].set_id != dear_set)
        bench::fail($sformatf("%s: the fourth tile did not use the set that waited", what));
      if (offered_set < 0 || !set_used[0].exists(offered_set) || tiles[4].candidates[0].size() != 1 || tiles[4].candidates[0][0].set_id != offered_set)
        bench::fail($sformatf("%s: the fifth tile did not use the set offered in the hold's first cycle", what));
      bench::note($sformatf("%s: placed with %0d idle cycles, hold from cycle %0d", what, gap, start));
    end
    if (!placed) bench::fail($sformatf("%s: lane A's last beat never fell just before the hold", what));
  endtask

  // Cycles between the last beat of one set and the first of the next, in every lane
  task automatic check_set_gap(string what, int expected);
    int     beats[LANES] = '{default: 0};
    longint last_beat[LANES];
    int     gap[LANES] = '{default: -1};
    longint limit = cycle + 2 * LENGTHS + 400;
    bit     done = 0;

    while (!done && cycle < limit) begin
      @(posedge clk);
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cl_valid[lane] && cl_ready[lane]) begin
          beats[lane]++;
          if (beats[lane] == LENGTHS) last_beat[lane] = cycle;
          if (beats[lane] == LENGTHS + 1) gap[lane] = int'(cycle - last_beat[lane]);
        end
        if (gap[lane] < 0) done = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (gap[lane] != expected)
        bench::fail($sformatf("%s: lane %s took the next set's first length %0d cycles after a set's last, expected %0d", what,
                              bench::lane_name(lane), gap[lane], expected));
    end
  endtask

  task automatic test_config();
    configuration_t first = bench::make_configuration(1, 18, 26, 30, 9, 14, 'h432);
    configuration_t second = bench::make_configuration(1, 40, 12, 50, 3, 60, 'h216);
    configuration_t third = bench::make_configuration(0, 22, 33, 44, 11, 22, 'h555);
    configuration_t fourth = bench::make_configuration(1, 15, 17, 19, 5, 35, 'h123);
    configuration_t fifth = bench::make_configuration(1, 27, 29, 31, 13, 50, 'h321);
    transfer_t list[$];
    longint base;
    longint limit;
    int count_before;
    logic [31:0] status;

    start(first, LENGTHS_REALISTIC);
    all_coders(100, LENGTHS_REALISTIC);
    scramble_components = 1;

    // R7: a commit mid-frame applies at the next frame start, and only there
    base = units_accepted;
    bench::queue_tile(0, 256);
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(3, 128);
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    wait_units(base + 40);
    count_before = applied_count;
    configure(second);
    limit = cycle + 4000;
    while (applied_count == count_before && cycle < limit) begin
      bit landed = $realtime >= held_ready_ns;
      u_ahb.read(REG_STATUS, status);
      if (applied_count != count_before) break;
      if (!status[0]) bench::fail("STATUS.PENDING read 0 between a commit and its frame start");
      if (landed && !status[1]) bench::fail("STATUS.HELD read 0 while a received word waited for its frame start");
    end
    finish_traffic("commit mid-frame");
    check_status("commit mid-frame");

    // Back-to-back field writes and a commit, then writes after it that must not travel
    base = units_accepted;
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    wait_units(base + 40);
    for (int field = 0; field < FIELDS; field++) list.push_back(u_ahb.word_transfer(REG_CONTROL + 12'(4 * field), 1, third[field]));
    list.push_back(u_ahb.word_transfer(REG_COMMIT, 1, 32'h0));
    list.push_back(u_ahb.word_transfer(REG_STEP_Y, 1, 32'd999));
    list.push_back(u_ahb.word_transfer(REG_LAMBDA, 1, 32'd200));
    u_ahb.burst(list);
    list.delete();
    finish_traffic("back-to-back writes");
    check_status("back-to-back writes");

    // A commit during a transfer, a second replacing the queued one, then writes before it launches
    base = units_accepted;
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    bench::queue_tile(0, 256);
    bench::queue_tile(1, 128);
    bench::queue_tile(2, 128);
    wait_units(base + 40);
    count_before = applied_count;
    for (int field = 0; field < FIELDS; field++) list.push_back(u_ahb.word_transfer(REG_CONTROL + 12'(4 * field), 1, fourth[field]));
    list.push_back(u_ahb.word_transfer(REG_COMMIT, 1, 32'h1));
    for (int field = 0; field < FIELDS; field++) list.push_back(u_ahb.word_transfer(REG_CONTROL + 12'(4 * field), 1, fifth[field]));
    list.push_back(u_ahb.word_transfer(REG_COMMIT, 1, 32'h1));
    list.push_back(u_ahb.word_transfer(REG_STEP_Y, 1, 32'd61));
    list.push_back(u_ahb.word_transfer(REG_LAMBDA, 1, 32'd99));
    list.push_back(u_ahb.word_transfer(REG_COMMIT, 1, 32'h1));
    list.push_back(u_ahb.word_transfer(REG_DEADZONE, 1, 32'd700));
    list.push_back(u_ahb.word_transfer(REG_STEP_U, 1, 32'd1));
    u_ahb.burst(list);
    list.delete();
    finish_traffic("queued commits");
    if (applied_count != count_before + 1) bench::fail("bench reference: queued commits applied more than one word");
    check_status("queued commits");
    check_registers("queued commits");
    component_during_hold();
  endtask

  // The component of a tile is its first unit's, also when the bank hold keeps
  // that unit waiting in the block while the next unit offers another one. The
  // third tile's claim holds the input with both banks full, and its length
  // moves the onset of the hold across the fourth tile's first unit.
  task automatic component_during_hold();
    longint hold_before;

    for (int units = 36; units <= 48; units++) begin
      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 1;
      hold_before = hold_cycles;
      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      bench::queue_tile(2, units);
      bench::queue_tile(1, 64);
      for (int i = unit_queue.size() - 63; i < unit_queue.size(); i++) unit_queue[i].component = 0;
      wait_clk(400);
      if (hold_cycles == hold_before) bench::fail($sformatf("a tile of %0d units after two full banks did not hold the input", units));
      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
      finish_traffic($sformatf("component during the hold, %0d units", units));
    end
    check_status("component during the hold");
  endtask

  task automatic test_saturation();
    configuration_t smallest = bench::make_configuration(1, 0, 1, 16, 0, 255, 'h000);
    configuration_t largest = bench::make_configuration(1, 2, 3000, 4095, 255, 255, 'h000);
    configuration_t bound = bench::make_configuration(1, 64, 64, 300, 0, 255, 'h000);
    configuration_t direct = bench::make_configuration(0, 1, 0, 16, 0, 255, 'h000);
    longint base;

    start(smallest, LENGTHS_EXTREME);
    all_coders(100, -1);

    // R4: largest coefficients at the smallest and largest step widths, shift 0
    base = units_accepted;
    bench::queue_tile(0, 128, DATA_LARGE);
    bench::queue_tile(1, 128, DATA_LARGE);
    bench::queue_tile(2, 128, DATA_LARGE);
    bench::queue_tile(0, 256, DATA_LARGE);
    bench::queue_tile(1, 128, DATA_LARGE);
    bench::queue_tile(2, 256, DATA_LARGE);
    bench::queue_tile(0, 256, DATA_BOUND);
    bench::queue_tile(1, 128, DATA_BOUND);
    bench::queue_tile(2, 128, DATA_DRIFT);
    bench::queue_tile(0, 128, DATA_LARGE);
    bench::queue_tile(1, 64, DATA_UNIFORM);
    bench::queue_tile(2, 64, DATA_UNIFORM);
    wait_units(base + 20);
    configure(largest);
    wait_units(base + 400);
    configure(bound);

    // S2: with free value rates and dear runs at lambda 255 the zero paths
    // fall far behind, so compares span most of the 18-bit range
    wait_units(base + 773);
    send_sets(LENGTHS_BOUND);
    wait_units(base + 1040);
    configure(direct);
    finish_traffic("saturation", 20000);

    $display("FIGURE saturation_compare_spread %0d", compare_spread_max);
    if (compare_spread_max < 65536) bench::fail($sformatf("the compare spread reached only %0d, the case does not test the bound", compare_spread_max));
    check_status("saturation");
  endtask

  // R3 and S3: rst_n alone in each cycle of a transfer, after odd and even counts
  task automatic test_reset_clk();
    configuration_t setup = bench::make_configuration(1, 20, 24, 28, 8, 20, 'h443);
    longint base;
    int cl_rise_max = 0;
    int first_unit_max = 0;

    start(setup, LENGTHS_REALISTIC);
    all_coders(100, -1);
    for (int k = 0; k < 24; k++) begin
      configuration_t word = bench::make_configuration(1, 12 + k, 20 + k, 9 + 2 * k, k % 7, 10 + 3 * k, 32'h100 * (k % 4) + 32'h10 * (k % 5) + (k % 3));
      configuration_t spare = bench::make_configuration(1, 60 - k, 50, 40, 2, 90, 'h222);
      longint commit_cycle;
      int first_unit;
      int cl_rise;

      base = units_accepted;
      bench::queue_tile(0, 64);
      bench::queue_tile(1, 192);
      wait_units(base + 40 + k);
      if (k % 2) begin
        configure(spare);
        #(CROSSING_GUARD_NS + 20.0);
      end
      configure(word);
      commit_cycle = cycle;

      // Fields written after the commit must not travel with the resend
      fork
        begin
          write_register(REG_STEP_Y, 32'd999);
          write_register(REG_LAMBDA, 32'd200);
        end
        begin
          while (cycle < commit_cycle + k) @(posedge clk);
          clk_reset(16);
        end
      join

      // A unit and a code length offered at once
      bench::queue_tile(0, 128);
      bench::queue_tile(0, 128);
      u_source.offer_now();
      send_sets(LENGTHS_REALISTIC);
      offer_sets_now();
      first_unit = -1;
      cl_rise = -1;
      while ((first_unit < 0 || cl_rise < 0) && cycle < clk_release_cycle + 2000) begin
        @(posedge clk);
        if (cl_rise < 0 && cl_ready[0] && cl_ready[1] && cl_ready[2] && cl_ready[3]) cl_rise = int'(cycle - clk_release_cycle);
        if (first_unit < 0 && tu_valid && tu_ready) first_unit = int'(cycle - clk_release_cycle);
      end
      if (cl_rise != CL_READY_EDGE)
        bench::fail($sformatf("cl_X_ready first seen high at edge %0d after rst_n rose, expected %0d", cl_rise, CL_READY_EDGE));
      if (first_unit < 0) bench::fail("no unit taken after rst_n");
      if (cl_rise > cl_rise_max) cl_rise_max = cl_rise;
      if (first_unit > first_unit_max) first_unit_max = first_unit;
      finish_traffic($sformatf("rst_n %0d cycles after a commit", k));
      check_status($sformatf("rst_n %0d cycles after a commit", k));
      check_registers($sformatf("rst_n %0d cycles after a commit", k));
    end
    $display("FIGURE reset_clk_cl_ready_cycles %0d", cl_rise_max);
    $display("FIGURE reset_clk_first_unit_cycles %0d", first_unit_max);
    reset_with_beats_offered();
    clk_reset_at_edge();
    commit_during_clk_reset();
    bench::note($sformatf("%0d configuration words sent", words_sent));
  endtask

  // rst_n falls a few tens of ps before a clk edge while a unit, a beat in
  // lanes A and H and a code length in every lane are taken at that edge, and
  // lanes V and D hold a beat on their ports. The outputs keep their value up
  // to the edge and are low after it. The transfers at the edge are done and
  // then emptied by the reset, so nothing of them comes out afterwards.
  task automatic clk_reset_at_edge();
    int leads_ps[$] = '{10, 25, 45};

    foreach (leads_ps[i]) begin
      logic [8:0] previous;
      logic [8:0] at_edge;
      logic [8:0] after;
      bit         sent = 0;
      bit         ready = 0;
      longint     limit = cycle + 3000;
      longint     fall_cycle;
      real        lead_ns = real'(leads_ps[i]) / 1000.0;

      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = lane >= 2;
      bench::queue_tile(0, 128);
      bench::queue_tile(1, 1024);
      while (!ready && cycle < limit) begin
        @(posedge clk);
        #0.1;
        if (!sent && rd_valid[0]) begin
          send_sets(LENGTHS_REALISTIC);
          sent = 1;
        end
        ready = clk_outputs() == '1 && tu_valid && rd_ready[0] && rd_ready[1];
        for (int lane = 0; lane < LANES; lane++) ready &= cl_valid[lane];
      end
      if (!ready) begin
        bench::fail("rst_n at a clk edge: the traffic never had every output high");
        clk_reset(16);
        continue;
      end

      #(clk_period_ns - 0.1 - lead_ns);
      previous = clk_outputs();
      rst_n = 1'b0;
      fall_cycle = cycle;
      #(lead_ns - 0.001);
      at_edge = clk_outputs();
      @(posedge clk);
      #0.001;
      after = clk_outputs();
      if (at_edge !== previous)
        bench::fail($sformatf("rst_n %0d ps before a clk edge:%s changed before the edge", leads_ps[i], clk_output_names(at_edge ^ previous)));
      if (after !== '0) bench::fail($sformatf("rst_n %0d ps before a clk edge:%s still high after the edge", leads_ps[i], clk_output_names(after)));
      clk_reset_model();
      while (cycle < fall_cycle + 16) @(posedge clk);
      #0.1;
      release_clk_reset();

      for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
      bench::queue_tile(0, 128);
      bench::queue_tile(1, 64);
      u_source.offer_now();
      send_sets(LENGTHS_REALISTIC);
      offer_sets_now();
      finish_traffic($sformatf("rst_n %0d ps before a clk edge", leads_ps[i]));
      check_status($sformatf("rst_n %0d ps before a clk edge", leads_ps[i]));
    end
  endtask

  // A word committed while rst_n holds the clk domain is the one that the
  // first tile after the release uses, also when an older word was applied
  // before the reset. Each reset ends 149 ns, 822 ns or 2.5 us after the commit.
  task automatic commit_during_clk_reset();
    int  lengths[3] = '{200, 1000, 3000};
    real leads_ns[3] = '{149.0, 822.0, 2500.0};

    for (int i = 0; i < 3; i++) begin
      configuration_t older = bench::make_configuration(0, 15, 15, 15, 0, 16, 'h444);
      configuration_t newer = bench::make_configuration(i == 1, 70, 70 + i, 70, 0, 24, 'h444);
      real    release_ns;
      real    commit_ns;
      longint fall_cycle;

      // The older word is applied at a frame start
      configure(older);
      wait_landed();
      bench::queue_tile(1, 64);
      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      finish_traffic($sformatf("older word before a %0d-cycle rst_n", lengths[i]));

      @(posedge clk);
      #0.1;
      assert_clk_reset();
      fall_cycle = cycle;
      release_ns = $realtime - 0.05 + real'(lengths[i]) * clk_period_ns;

      // Eight writes with the commit last take about 9 hclk cycles
      #(release_ns - $realtime - leads_ns[i] - 18.0);
      configure(newer);
      commit_ns = $realtime;
      while (cycle < fall_cycle + lengths[i]) @(posedge clk);
      #0.1;
      release_clk_reset();
      bench::note($sformatf("rst_n of %0d cycles, released %0.0f ns after the commit", lengths[i], $realtime - commit_ns));

      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      u_source.offer_now();
      finish_traffic($sformatf("commit %0.0f ns before rst_n rose", leads_ns[i]));
      check_status($sformatf("commit %0.0f ns before rst_n rose", leads_ns[i]));
    end
  endtask

  // rst_n while every coder stalls with a beat on its port. The reset empties
  // the banks, so no beat may be offered after it until a new tile is full.
  task automatic reset_with_beats_offered();
    longint limit;
    bit     offered;

    for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 1;
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    bench::queue_tile(2, 64);
    limit = cycle + 2000;
    offered = 0;
    while (!offered && cycle < limit) begin
      @(posedge clk);
      offered = rd_valid[0] && rd_valid[1] && rd_valid[2] && rd_valid[3];
    end
    if (!offered) bench::fail("stalled coders: no beat offered in every lane before rst_n");
    wait_clk(5);
    clk_reset(16);

    for (int lane = 0; lane < LANES; lane++) coder_hold[lane] = 0;
    limit = cycle + 200;
    while (cycle < limit) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (rd_valid[lane]) bench::fail($sformatf("rd_%s_valid high after rst_n with no tile written", bench::lane_name(lane)));
      end
    end

    send_sets(LENGTHS_REALISTIC);
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    finish_traffic("rst_n with beats offered");
    check_status("rst_n with beats offered");
  endtask

  // R10, S4 and S5: hresetn alone in each cycle of a transfer
  task automatic test_reset_hclk();
    configuration_t setup = bench::make_configuration(1, 40, 24, 28, 8, 20, 'h443);
    longint base;
    int extended_max = 0;

    start(setup, LENGTHS_REALISTIC);
    all_coders(100, LENGTHS_REALISTIC);
    for (int j = 0; j < 12; j++) begin
      configuration_t earlier = bench::make_configuration(j % 2 ? 0 : 1, 40, 50 + j, 60, 2 + j, 30 + j, 'h231);
      configuration_t flight = bench::make_configuration(1, 9 + j, 70, 11 + j, 30, 90 - j, 'h615);

      configure(earlier);
      wait_landed();
      base = units_accepted;
      bench::queue_tile(0, 256);
      bench::queue_tile(1, 128);
      bench::queue_tile(0, 128);
      bench::queue_tile(1, 64);
      bench::queue_tile(2, 64);
      wait_units(base + 40);
      configure(flight);
      repeat (j) @(posedge hclk);
      hclk_reset(8);

      // The first address phase after hresetn is held, then taken
      write_register(REG_LAMBDA, 32'(77 + j));
      if (u_ahb.extended_cycles < 1) bench::fail($sformatf("hresetn %0d cycles after a commit: the first write after it was not held", j));
      if (u_ahb.extended_cycles > extended_max) extended_max = u_ahb.extended_cycles;
      finish_traffic($sformatf("hresetn %0d cycles after a commit", j));
      check_registers($sformatf("hresetn %0d cycles after a commit", j));
      check_status($sformatf("hresetn %0d cycles after a commit", j));
    end
    $display("FIGURE reset_hclk_extended_cycles %0d", extended_max);
    hclk_reset_at_edge();
    access_after_hclk_reset();
    access_late_first_stage();
    hclk_reset_toggle_parity();
  endtask

  // hresetn with no transfer in flight, at a known parity of the request
  // toggle. Both resets with rst_n released first make the default word the
  // only word sent, and each commit after it adds one. With an odd count the
  // toggle is high, so clk takes the last word sent again when hresetn
  // returns the toggle to low. A Y frame start while hresetn is still low
  // applies that word, and STATUS.APPLIED then advances by 2 once the default
  // word that follows is applied too. With an even count it advances by 1.
  task automatic hclk_reset_toggle_parity();
    configuration_t words[2];
    logic [31:0] status;
    int applied_before;
    int advance;

    // The hclk reset acts at the second hclk edge after the pin falls, and
    // clk takes the toggle through two stages and captures at the third edge.
    real taken_again_ns = 4.0 * hclk_half_ns + 4.0 * clk_period_ns;

    words[0] = bench::make_configuration(1, 44, 20, 26, 6, 40, 'h343);
    words[1] = bench::make_configuration(1, 14, 52, 30, 11, 90, 'h125);
    for (int commits = 0; commits <= 2; commits++) begin
      int          sent = 1 + commits;
      bit          odd = sent % 2 == 1;
      string       what = $sformatf("hresetn after %0d words sent", sent);
      real         fall_ns;
      real         frame_start_ns;
      real         release_ns;
      longint      limit;
      configuration_t last_sent = bench::default_configuration();

      if (sent == 1) what = "hresetn after 1 word sent";

      // Parity pinned: the clk side is out of reset before hresetn rises, so
      // no resend is acknowledged without a capture
      @(posedge clk);
      #0.1;
      assert_clk_reset();
      assert_hclk_reset();
      repeat (16) @(posedge clk);
      #0.1;
      release_clk_reset();
      repeat (24) @(posedge hclk);
      #0.1;
      release_hclk_reset();
      send_sets(LENGTHS_REALISTIC);
      wait_sets();
      wait_landed();
      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      finish_traffic({what, ", start-up"});

      // Each commit is applied at a frame start before the next one
      for (int c = 0; c < commits; c++) begin
        configure(words[c]);
        last_sent = words[c];
        wait_landed();
        bench::queue_tile(0, 64);
        bench::queue_tile(2, 64);
        finish_traffic($sformatf("%s, commit %0d applied", what, c + 1));
      end
      check_status({what, ", before it"});
      u_ahb.read(REG_STATUS, status);
      if (status[1:0] != 2'b00) bench::fail($sformatf("%s: STATUS reads %08h before it, a transfer is in flight or a word held", what, status));
      applied_before = int'(status[23:16]);

      // hresetn held low over a Y frame start that follows a U or V tile
      @(posedge hclk);
      #0.1;
      fall_ns = $realtime;
      assert_hclk_reset();
      repeat (20) @(posedge hclk);
      if (odd) bench::word_taken_again(last_sent);
      bench::queue_tile(0, 64);
      frame_start_ns = -1.0;
      limit = cycle + 200;
      while (frame_start_ns < 0.0 && cycle < limit) begin
        @(posedge clk);
        if (tu_valid && tu_ready && tu_tile_start) frame_start_ns = $realtime;
      end
      wait_clk(4);
      @(posedge hclk);
      #0.1;
      release_ns = $realtime;
      release_hclk_reset();
      if (frame_start_ns < 0.0) bench::fail($sformatf("%s: the Y tile's first unit was not taken while hresetn was low", what));
      else if (frame_start_ns - fall_ns < taken_again_ns || release_ns - frame_start_ns < 2.0 * clk_period_ns)
        bench::fail($sformatf("%s: the frame start at %0.3f ns missed the window from %0.3f ns to %0.3f ns", what, frame_start_ns,
                              fall_ns + taken_again_ns, release_ns - 2.0 * clk_period_ns));

      // The default word follows and waits for the next frame start
      check_status({what, ", default word held"});
      check_registers({what, ", default word held"});
      u_ahb.read(REG_STATUS, status);
      advance = int'(status[23:16]) - applied_before;
      if (advance != int'(odd))
        bench::fail($sformatf("%s: STATUS.APPLIED advanced by %0d at the frame start in hresetn, expected %0d", what, advance, int'(odd)));
      bench::queue_tile(2, 64);
      bench::queue_tile(0, 64);
      finish_traffic({what, ", default word applied"});
      check_status({what, ", default word applied"});
      u_ahb.read(REG_STATUS, status);
      advance = int'(status[23:16]) - applied_before;
      if (advance != 1 + int'(odd))
        bench::fail($sformatf("%s: STATUS.APPLIED advanced by %0d over both frame starts, expected %0d", what, advance, 1 + int'(odd)));
    end
  endtask

  // hresetn falls a few tens of ps before the hclk edge that ends a read's
  // data phase. ahb_hreadyout keeps its value up to that edge and is low after
  // it, and the read ends there with OKAY and the register's value.
  task automatic hclk_reset_at_edge();
    int leads_ps[$] = '{10, 25, 45};
    logic [11:0] addresses[$] = '{REG_STEP_V, REG_ID, REG_DSHIFT};

    foreach (leads_ps[i]) begin
      real         lead_ns = real'(leads_ps[i]) / 1000.0;
      logic [31:0] expected;
      logic [31:0] data;
      logic        previous;
      logic        at_edge;
      logic        after;

      if (addresses[i] != REG_ID) write_register(addresses[i], 32'(100 + 7 * i));
      expected = bench::expected_register(addresses[i]);
      @(posedge hclk);
      #0.1;
      fork
        u_ahb.read(addresses[i], data);
        begin
          @(posedge hclk);
          #(2.0 * hclk_half_ns - lead_ns);
          previous = ahb_hreadyout;
          hresetn = 1'b0;
          bench::hclk_reset_asserted();
          #(lead_ns - 0.001);
          at_edge = ahb_hreadyout;
          @(posedge hclk);
          #0.001;
          after = ahb_hreadyout;
        end
      join
      if (previous !== 1'b1) bench::fail($sformatf("hresetn %0d ps before an hclk edge: ahb_hreadyout was not high in the data phase", leads_ps[i]));
      if (at_edge !== previous) bench::fail($sformatf("hresetn %0d ps before an hclk edge: ahb_hreadyout changed before the edge", leads_ps[i]));
      if (after !== 1'b0) bench::fail($sformatf("hresetn %0d ps before an hclk edge: ahb_hreadyout still high after the edge", leads_ps[i]));
      if (data !== expected)
        bench::fail($sformatf("hresetn %0d ps before an hclk edge: the read of %03h ending at that edge returned %08h, expected %08h", leads_ps[i],
                              addresses[i], data, expected));
      repeat (8) @(posedge hclk);
      #0.1;
      release_hclk_reset();
      check_registers($sformatf("hresetn %0d ps before an hclk edge", leads_ps[i]));
    end
  endtask

  // On a bus whose default slave answers while no data phase of this slave is
  // open, an address phase at edge 1, 2, 3 or 4 after hresetn rises is taken.
  // ahb_hreadyout of an idle slave is low at the first three edges and high at
  // the fourth, where the slave is out of reset. A data phase waits with
  // ahb_hreadyout low and is then done as if its address phase had been at
  // the fourth edge: a write lands, a read returns the register and a bad
  // access gets the two-cycle ERROR.
  task automatic access_after_hclk_reset();
    u_ahb.default_slave = 1;
    for (int edge_index = 1; edge_index <= HREADYOUT_EDGE; edge_index++) begin
      for (int kind = 0; kind < 4; kind++) begin
        transfer_t list[$];
        transfer_t item;
        int        expected_waits = HREADYOUT_EDGE - edge_index;
        string     what;

        @(posedge hclk);
        #0.1;
        assert_hclk_reset();
        repeat (8) @(posedge hclk);
        #0.1;
        release_hclk_reset();

        // Without an access, ahb_hreadyout as the bus sees it at each edge
        if (kind == 3) begin
          for (int e = 1; e <= HREADYOUT_EDGE + 1; e++) begin
            #(2.0 * hclk_half_ns - 0.101);
            if (ahb_hreadyout !== (e >= HREADYOUT_EDGE))
              bench::fail($sformatf("ahb_hreadyout %0d at edge %0d after hresetn rose, expected high from edge %0d", ahb_hreadyout, e, HREADYOUT_EDGE));
            @(posedge hclk);
            #0.1;
          end
          continue;
        end

        repeat (edge_index - 1) @(posedge hclk);
        #0.01;
        case (kind)
          0: item = u_ahb.word_transfer(REG_LAMBDA, 1, 32'(5 + edge_index));
          1: item = u_ahb.word_transfer(REG_ID, 0, 32'h0);
          default: begin
            item = u_ahb.word_transfer(REG_STEP_U, 1, 32'h55);
            item.size = 3'd1;
            item.expect_error = 1;
          end
        endcase
        item.allow_waits = 1;
        list.push_back(item);
        u_ahb.burst(list);
        if (kind == 0) what = "write of LAMBDA";
        else if (kind == 1) what = "read of ID";
        else what = "halfword write of STEP_U";
        what = $sformatf("%s at edge %0d after hresetn rose", what, edge_index);
        if (list[0].waits != expected_waits) bench::fail($sformatf("%s: %0d wait cycles, expected %0d", what, list[0].waits, expected_waits));
        if (kind == 1 && list[0].read_data !== bench::expected_register(REG_ID))
          bench::fail($sformatf("%s: reads %08h", what, list[0].read_data));
        check_registers(what);
      end
    end
    u_ahb.default_slave = 0;
  endtask

  // hresetn rises inside the recovery window of the reset synchronizer and
  // its first stage releases one edge late. A simulated flip-flop never
  // misses a rise that comes before its edge, and the bench reaches no signal
  // inside the block, so the bus sees hresetn rise 5 ps before an hclk edge
  // and the block's pin rises 1 ps after that edge, which its flip-flops
  // sampled low. A NONSEQ write of 0x123 to STEP_Y is taken at that edge, the first
  // after the rise, with ahb_hready from the default slave, and a read of
  // STEP_Y follows back to back. The write is held one edge longer than at
  // edge 1 of the case above, must end with OKAY only once it is done, and
  // the read must return it.
  task automatic access_late_first_stage();
    transfer_t list[$];
    transfer_t item;
    string     what = "write of STEP_Y at the first edge after hresetn rose, first stage released an edge late";

    u_ahb.default_slave = 1;
    @(posedge hclk);
    #0.1;
    assert_hclk_reset();
    repeat (8) @(posedge hclk);
    #0.1;
    fork
      begin
        #(2.0 * hclk_half_ns - 0.105);
        bus_released_early = 1'b1;
        @(posedge hclk);
        #0.001;
        hresetn = 1'b1;
        #0.009;
        bench::hclk_reset_released();
        bus_released_early = 1'b0;
      end
    join_none
    item = u_ahb.word_transfer(REG_STEP_Y, 1, 32'h123);
    item.allow_waits = 1;
    list.push_back(item);
    list.push_back(u_ahb.word_transfer(REG_STEP_Y, 0, 32'h0));
    u_ahb.burst(list);
    if (list[0].waits != HREADYOUT_EDGE) bench::fail($sformatf("%s: %0d wait cycles, expected %0d", what, list[0].waits, HREADYOUT_EDGE));
    if (list[1].read_data !== 32'h123) bench::fail($sformatf("%s: STEP_Y read back to back after it gives %08h, expected 00000123", what, list[1].read_data));
    u_ahb.read_check(REG_STEP_Y, 32'h123, what);
    check_registers(what);
    u_ahb.default_slave = 0;
  endtask

  task automatic test_reset_both();
    configuration_t setup = bench::make_configuration(1, 24, 26, 28, 7, 21, 'h343);
    longint base;

    start(setup, LENGTHS_REALISTIC);
    all_coders(100, LENGTHS_REALISTIC);
    for (int i = 0; i < 6; i++) begin
      configuration_t word = bench::make_configuration(i % 2, 14 + i, 18, 22 + i, 4, 33 + i, 'h252);
      configure(word);
      wait_landed();
      base = units_accepted;
      bench::queue_tile(0, 256);
      bench::queue_tile(1, 128);
      bench::queue_tile(2, 128);
      wait_units(base + 20 + $urandom_range(400));
      wait_clk($urandom_range(7));
      both_resets(1, REG_DEADZONE, 32'(5 + i));
      if (u_ahb.extended_cycles < 1) bench::fail("both resets: the first write after hresetn was not held");
      finish_traffic($sformatf("both resets, round %0d", i));
      check_registers($sformatf("both resets, round %0d", i));
      check_status($sformatf("both resets, round %0d", i));
    end
    resets_in_scan_mode();
    start_up_commit();
  endtask

  // Start-up: both resets low, hresetn released first, a word committed 2 to
  // 20 hclk cycles later, and rst_n released 0.6 to 2 us after the commit. The
  // first tile uses the committed word, not the reset defaults.
  task automatic start_up_commit();
    int  gaps[3] = '{2, 11, 20};
    real waits_ns[3] = '{600.0, 1300.0, 2000.0};

    for (int i = 0; i < 3; i++) begin
      configuration_t word = bench::make_configuration(i == 1, 70, 66 + i, 62, 0, 24 + i, 'h444);
      @(posedge clk);
      #0.1;
      assert_clk_reset();
      assert_hclk_reset();
      repeat (8) @(posedge hclk);
      #0.1;
      release_hclk_reset();
      repeat (gaps[i]) @(posedge hclk);
      #0.1;
      configure(word);
      #(waits_ns[i]);
      @(posedge clk);
      #0.1;
      release_clk_reset();

      bench::queue_tile(0, 64);
      bench::queue_tile(1, 64);
      u_source.offer_now();
      send_sets(LENGTHS_REALISTIC);
      finish_traffic($sformatf("start-up, rst_n %0.0f ns after the commit", waits_ns[i]));
      check_registers($sformatf("start-up, rst_n %0.0f ns after the commit", waits_ns[i]));
      check_status($sformatf("start-up, rst_n %0.0f ns after the commit", waits_ns[i]));
    end
  endtask

  // With scan_mode high and scan_en low, each reset acts straight from its pin,
  // so its release skips the synchronizer's two cycles: cl_X_ready is first
  // seen high at the fourth edge, and the first access is not held.
  task automatic resets_in_scan_mode();
    int cl_rise = -1;

    scan_mode = 1'b1;
    @(posedge clk);
    #0.1;
    assert_clk_reset();
    assert_hclk_reset();
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1;
        release_clk_reset();
        while (cl_rise < 0 && cycle < clk_release_cycle + 100) begin
          @(posedge clk);
          if (cl_ready[0] && cl_ready[1] && cl_ready[2] && cl_ready[3]) cl_rise = int'(cycle - clk_release_cycle);
        end
      end
      begin
        repeat (8) @(posedge hclk);
        #0.1;
        release_hclk_reset();
        write_register(REG_DEADZONE, 32'd9);
        if (u_ahb.extended_cycles != 0)
          bench::fail($sformatf("scan_mode: the first access after hresetn was held %0d cycles", u_ahb.extended_cycles));
      end
    join
    if (cl_rise != SCAN_CL_READY_EDGE)
      bench::fail($sformatf("scan_mode: cl_X_ready first seen high at edge %0d after rst_n rose, expected %0d", cl_rise, SCAN_CL_READY_EDGE));
    wait_clk(4);
    scan_mode = 1'b0;

    send_sets(LENGTHS_REALISTIC);
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    finish_traffic("resets in scan_mode");
    check_registers("resets in scan_mode");
    check_status("resets in scan_mode");
  endtask

  task automatic test_ahb();
    transfer_t list[$];
    transfer_t item;
    logic [31:0] data;
    logic [11:0] bad_addresses[$] = '{12'h001, 12'h002, 12'h003, 12'h00a, 12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
    logic [2:0] bad_sizes[$] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    start(bench::default_configuration(), -1, 0);

    // Reset values
    for (int field = 0; field < FIELDS; field++) u_ahb.read_check(REG_CONTROL + 12'(4 * field), fields[field], "reset value");
    u_ahb.read_check(REG_ID, bench::expected_register(REG_ID), "reset value");
    u_ahb.read_check(REG_COMMIT, 32'h0, "reset value");
    u_ahb.read(REG_STATUS, data);
    if ((data & ~32'h2) != 32'h1) bench::fail($sformatf("STATUS reads %08h after reset, expected 00000001 (or with HELD)", data));

    // Every field: all ones, zeros and a pattern, reserved bits read 0
    for (int field = 0; field < FIELDS; field++) begin
      logic [11:0] address = REG_CONTROL + 12'(4 * field);
      write_register(address, 32'hffffffff);
      u_ahb.read_check(address, bench::field_mask(field), "all ones");
      write_register(address, 32'h0);
      u_ahb.read_check(address, 32'h0, "zero");
      write_register(address, 32'ha5a5a5a5 ^ 32'(field));
      u_ahb.read_check(address, (32'ha5a5a5a5 ^ 32'(field)) & bench::field_mask(field), "pattern");
    end

    // Read-only registers ignore writes with OKAY
    write_register(REG_ID, 32'h12345678);
    u_ahb.read_check(REG_ID, bench::expected_register(REG_ID), "ID after a write");
    write_register(REG_STATUS, 32'hffffffff);
    u_ahb.read(REG_STATUS, data);
    if (data & 32'hff00fffc) bench::fail($sformatf("STATUS reads %08h after a write to it", data));

    // ERROR for undecoded, misaligned and non-word accesses; a write among them changes nothing
    foreach (bad_addresses[i]) begin
      item = u_ahb.word_transfer(bad_addresses[i], 1, 32'h00000777);
      item.expect_error = 1;
      list.push_back(item);
      item.write = 0;
      list.push_back(item);
    end
    foreach (bad_sizes[i]) begin
      item = u_ahb.word_transfer(REG_STEP_Y, 1, 32'h00000555);
      item.size = bad_sizes[i];
      item.expect_error = 1;
      list.push_back(item);
      item.write = 0;
      list.push_back(item);
      item = u_ahb.word_transfer(REG_COMMIT, 1, 32'h1);
      item.size = bad_sizes[i];
      item.expect_error = 1;
      list.push_back(item);
    end
    u_ahb.burst(list);
    list.delete();
    check_registers("after ERROR accesses");

    // Back-to-back: a read right after a write sees it, and an ERROR in between
    list.push_back(u_ahb.word_transfer(REG_STEP_U, 1, 32'h123));
    list.push_back(u_ahb.word_transfer(REG_STEP_U, 0, 32'h0));
    list.push_back(u_ahb.word_transfer(REG_LAMBDA, 1, 32'h5a));
    item = u_ahb.word_transfer(12'h030, 0, 32'h0);
    item.expect_error = 1;
    list.push_back(item);
    list.push_back(u_ahb.word_transfer(REG_LAMBDA, 0, 32'h0));
    list.push_back(u_ahb.word_transfer(REG_STEP_U, 0, 32'h0));
    u_ahb.burst(list);
    if (list[1].read_data != 32'h123) bench::fail($sformatf("a read right after a write reads %08h", list[1].read_data));
    if (list[4].read_data != 32'h5a) bench::fail($sformatf("a read after an ERROR reads %08h", list[4].read_data));
    if (list[5].read_data != 32'h123) bench::fail($sformatf("STEP_U reads %08h in a burst", list[5].read_data));
    list.delete();

    // Other slaves' transfers with wait states, and IDLE or BUSY with hsel, change nothing
    u_ahb.other_waits = 2;
    item = u_ahb.word_transfer(REG_STEP_Y, 1, 32'h77);
    item.select = 0;
    list.push_back(item);
    list.push_back(u_ahb.word_transfer(REG_DSHIFT, 1, 32'h9ab));
    item = u_ahb.word_transfer(REG_STEP_V, 1, 32'h66);
    item.select = 0;
    list.push_back(item);
    list.push_back(u_ahb.word_transfer(REG_DSHIFT, 0, 32'h0));
    item = u_ahb.word_transfer(REG_DEADZONE, 1, 32'h44);
    item.transfer = 2'b00;
    list.push_back(item);
    item.transfer = 2'b01;
    list.push_back(item);
    list.push_back(u_ahb.word_transfer(REG_DEADZONE, 0, 32'h0));
    u_ahb.burst(list);
    if (list[3].read_data != 32'h9ab) bench::fail($sformatf("DSHIFT reads %08h after another slave's wait states", list[3].read_data));
    list.delete();
    u_ahb.other_waits = 0;
    check_registers("after other slaves' transfers");

    // Fields written without a commit, or by ERROR accesses, never reach the
    // lanes: the first tile takes the default word sent after hresetn
    send_sets(LENGTHS_REALISTIC);
    wait_sets();
    wait_landed();
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    finish_traffic("uncommitted fields");

    // The registers reach the lanes after a commit
    configure(bench::make_configuration(1, 21, 23, 25, 7, 19, 'h234));
    wait_landed();
    bench::queue_tile(0, 128);
    bench::queue_tile(1, 64);
    finish_traffic("registers to the lanes");
    check_status("ahb");
    u_ahb.read_check(REG_COMMIT, 32'h0, "COMMIT after a commit");
  endtask

  // Directed vectors of tests/cases, all in one run
  logic [31:0] vector_count [0:0];
  logic [31:0] vector_configuration [0:FIELDS - 1];
  logic [7:0]  vector_tables [0:4 * LENGTHS - 1];
  logic [63:0] vector_units [0:32767];
  logic [31:0] vector_expected [0:32767];

  function automatic bit readable(string path);
    int file = $fopen(path, "r");
    if (file == 0) return 0;
    $fclose(file);
    return 1;
  endfunction

  task automatic test_vectors();
    string names[$] = '{"bound_lambda", "component_uv", "fold_entries", "framing", "r1_merge_keep", "r1_merge_zero", "r2_nonmonotone",
                        "r4_saturation", "random_mixed", "rdoq_off", "saturation_drop"};
    bit first = 1;

    foreach (names[n]) begin
      string folder = {"tests/cases/", names[n], "/"};
      string files[$] = '{"count.hex", "config.hex", "tables.hex", "units.hex", "levels.hex"};
      bit missing = 0;
      int count;
      configuration_t setup;

      foreach (files[f]) begin
        if (!readable({folder, files[f]})) begin
          bench::fail($sformatf("vector %s: cannot read %s", names[n], files[f]));
          missing = 1;
        end
      end
      if (missing) continue;
      foreach (vector_tables[i]) vector_tables[i] = 8'hff;
      foreach (vector_units[i]) vector_units[i] = '1;
      $readmemh({folder, "count.hex"}, vector_count);
      $readmemh({folder, "config.hex"}, vector_configuration);
      $readmemh({folder, "tables.hex"}, vector_tables);
      $readmemh({folder, "units.hex"}, vector_units);
      $readmemh({folder, "levels.hex"}, vector_expected);
      count = int'(vector_count[0]);
      if (count <= 0 || count > 32768 || vector_units[count - 1] == '1 || vector_tables[4 * LENGTHS - 1] == 8'hff) begin
        bench::fail($sformatf("vector %s: files are short or malformed", names[n]));
        continue;
      end
      foreach (setup[field]) setup[field] = vector_configuration[field];

      // Reset, configuration and the four sets before the first unit
      if (first) start(setup, -1);
      else begin
        both_resets();
        configure(setup);
      end
      first = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int lengths[LENGTHS];
        for (int i = 0; i < LENGTHS; i++) lengths[i] = int'(vector_tables[LENGTHS * lane + i]);
        bench::request_set(lane, bench::register_set(lengths));
      end
      wait_sets();
      wait_landed();

      vector_levels.delete();
      for (int i = 0; i < count; i++) vector_levels.push_back(int'(vector_expected[i]));
      vector_index = 0;
      vector_mode = 1;
      for (int i = 0; i < count; i++) begin
        unit_t unit;
        logic [63:0] line = vector_units[i];
        unit.delay = 0;
        unit.start = line[59];
        unit.last = line[58];
        unit.component = int'(line[57:56]);
        unit.coefficient[0] = int'($signed(line[55:42]));
        unit.coefficient[1] = int'($signed(line[41:28]));
        unit.coefficient[2] = int'($signed(line[27:14]));
        unit.coefficient[3] = int'($signed(line[13:0]));
        unit_queue.push_back(unit);
      end
      finish_traffic($sformatf("vector %s", names[n]), 20000);
      if (vector_index != count) bench::fail($sformatf("vector %s: %0d of %0d units taken", names[n], vector_index, count));
      vector_mode = 0;
      check_status($sformatf("vector %s", names[n]));
      bench::note($sformatf("vector %s: %0d units, %0d tiles", names[n], count, tiles.size()));
    end
  endtask

  // Run selection, watchdog and verdict
  string test;
  real   limit_ns;

  initial begin
    bench::initialize();
    window_open = 0;
    window_units = 0;
    hold_cycles = 0;
    stream_started = 0;
    scramble_components = 0;
    ready_sampled = 0;
    accepted_sampled = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    test_name = test;
    rate_entries = read_rate_entries();
    if (rate_entries < 16 || rate_entries > 48) begin
      bench::fail($sformatf("RATE_ENTRIES read as %0d from rtl/cerise_rdoq.sv", rate_entries));
      rate_entries = 32;
    end

    #0.2;
    assert_clk_reset();
    assert_hclk_reset();
    case (test)
      "workload": test_workload();
      "latency84": test_latency84();
      "slow_coder": test_slow_coder();
      "framing": test_framing();
      "tables": test_tables();
      "config": test_config();
      "saturation": test_saturation();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_both": test_reset_both();
      "ahb": test_ahb();
      "vectors": test_vectors();
      default: bench::fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    bench::note($sformatf("%0d beats, %0d words and %0d tile planes checked; since the last rst_n %s", beats_checked, words_checked, tiles_checked,
                          bench::drop_summary()));
    if (beats_checked == 0 && test != "ahb") bench::fail("no beat was checked");
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d misses", test, fails);
    $finish;
  end

  initial begin
    limit_ns = 80000.0;
    #(limit_ns);
    bench::fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    $display("BENCH FAIL %s: %0d misses", test, fails);
    $finish;
  end

endmodule
