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
    .hresetn   (hresetn),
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
    if (checking && !rst_n) check_clk_reset_outputs("during rst_n");
  end

  always @(posedge hclk) begin
    if (checking && !hresetn && ahb_hreadyout) bench::fail("ahb_hreadyout high during hresetn");
  end

  always @(negedge clk) begin
    drain_writes();
    cycle++;
    if (ready_sampled) write_side++;
    if (accepted_sampled) units_accepted++;
    ready_sampled = 0;
    accepted_sampled = 0;
  end

  function automatic void check_clk_reset_outputs(string when);
    if (tu_ready) bench::fail($sformatf("tu_ready high %s", when));
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_valid[lane]) bench::fail($sformatf("rd_%s_valid high %s", bench::lane_name(lane), when));
      if (cl_ready[lane]) bench::fail($sformatf("cl_%s_ready high %s", bench::lane_name(lane), when));
    end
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

  // Resets, each asserted and released between clock edges

  longint clk_release_cycle;

  task automatic assert_clk_reset();
    rst_n = 1'b0;
    drain_writes();
    bench::clk_reset_asserted();
    for (int lane = 0; lane < LANES; lane++) coder_abort[lane] = 1;
    unit_queue.delete();
    source_flush = 1;
    stream_started = 0;
    #0.05;
    if (checking) check_clk_reset_outputs("just after rst_n fell");
  endtask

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
    hresetn = 1'b0;
    bench::hclk_reset_asserted();
    #0.05;
    if (checking && ahb_hreadyout) bench::fail("ahb_hreadyout high just after hresetn fell");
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
      // cl_X_ready rises 5 cycles after rst_n, so it is first seen high at the sixth edge
      if (cl_rise != 6) bench::fail($sformatf("cl_X_ready first seen high at edge %0d after rst_n rose, expected 6", cl_rise));
      if (first_unit < 0) bench::fail("no unit taken after rst_n");
      if (cl_rise > cl_rise_max) cl_rise_max = cl_rise;
      if (first_unit > first_unit_max) first_unit_max = first_unit;
      finish_traffic($sformatf("rst_n %0d cycles after a commit", k));
      check_status($sformatf("rst_n %0d cycles after a commit", k));
      check_registers($sformatf("rst_n %0d cycles after a commit", k));
    end
    $display("FIGURE reset_clk_cl_ready_cycles %0d", cl_rise_max);
    $display("FIGURE reset_clk_first_unit_cycles %0d", first_unit_max);
    bench::note($sformatf("%0d configuration words sent", words_sent));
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
    bench::note($sformatf("%0d beats, %0d words and %0d tile planes checked", beats_checked, words_checked, tiles_checked));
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
