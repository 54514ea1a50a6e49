// Four-state check: no control output of cerise_rdoq is unknown once both resets have acted
`timescale 1ns / 1ps

module cerise_xcheck_tb;

  // Clocks, with hclk off the clk grid
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #0.561 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // Inputs, all driven from time 0
  reg         rst_n;
  reg         hresetn;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [16:0] scan_in = 17'd0;
  reg         tu_valid = 1'b0;
  reg         tu_tile_start = 1'b0;
  reg         tu_last = 1'b0;
  reg  [1:0]  tu_comp = 2'd0;
  reg  [13:0] tu_a = 14'd0;
  reg  [13:0] tu_h = 14'd0;
  reg  [13:0] tu_v = 14'd0;
  reg  [13:0] tu_d = 14'd0;
  reg  [3:0]  rd_ready = 4'b1111;
  reg  [3:0]  cl_valid = 4'b0000;
  reg  [5:0]  cl_data = 6'd0;
  reg         cl_last = 1'b0;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;

  // Outputs
  wire [16:0] scan_out;
  wire        tu_ready;
  wire [3:0]  rd_valid;
  wire [15:0] rd_data [0:3];
  wire [3:0]  rd_last;
  wire [3:0]  cl_ready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;

  // A single slave on the bus, so its hreadyout is the bus's hready
  wire ahb_hready = ahb_hreadyout;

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
    .cl_a_data     (cl_data),
    .cl_a_last     (cl_last),
    .cl_h_valid    (cl_valid[1]),
    .cl_h_ready    (cl_ready[1]),
    .cl_h_data     (cl_data),
    .cl_h_last     (cl_last),
    .cl_v_valid    (cl_valid[2]),
    .cl_v_ready    (cl_ready[2]),
    .cl_v_data     (cl_data),
    .cl_v_last     (cl_last),
    .cl_d_valid    (cl_valid[3]),
    .cl_d_ready    (cl_ready[3]),
    .cl_d_data     (cl_data),
    .cl_d_last     (cl_last),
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

  // Checks at every edge of either clock
  integer misses = 0;
  reg     held_low = 1'b0;
  reg     known = 1'b0;
  integer edges = 0;
  integer first_known = -1;

  task miss(input [8 * 40 - 1:0] what);
    begin
      misses = misses + 1;
      if (misses <= 20) $display("XCHECK FAIL %0s at %0.3f ns", what, $realtime);
    end
  endtask

  // The reset holds these low from the first edge of their own clock
  integer clk_edges = 0;
  integer hclk_edges = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (held_low && clk_edges > 1) begin
      if (tu_ready !== 1'b0) miss("tu_ready not 0 in reset");
      if (rd_valid !== 4'b0000) miss("rd_X_valid not 0 in reset");
      if (cl_ready !== 4'b0000) miss("cl_X_ready not 0 in reset");
    end
  end

  always @(posedge hclk) begin
    hclk_edges = hclk_edges + 1;
    if (held_low && hclk_edges > 1 && ahb_hreadyout !== 1'b0) miss("ahb_hreadyout not 0 in reset");
  end

  always @(posedge clk or posedge hclk) begin
    edges = edges + 1;
    if (first_known < 0 && !$isunknown({tu_ready, rd_valid, rd_last, cl_ready, ahb_hreadyout, ahb_hresp, scan_out})) first_known = edges;
    if (known) begin
      if ($isunknown(tu_ready)) miss("tu_ready unknown");
      if ($isunknown(rd_valid)) miss("rd_X_valid unknown");
      if ($isunknown(rd_last)) miss("rd_X_last unknown");
      if ($isunknown(cl_ready)) miss("cl_X_ready unknown");
      if ($isunknown(ahb_hreadyout)) miss("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp)) miss("ahb_hresp unknown");
      if ($isunknown(scan_out)) miss("scan_out unknown");
    end
  end

  // Coder: levels of an offered beat are known too
  integer beats = 0;
  integer tiles_read = 0;
  integer lane;

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (known && rd_valid[lane] === 1'b1 && $isunknown(rd_data[lane])) miss("rd_X_data unknown in a beat");
      if (rd_valid[lane] === 1'b1 && rd_ready[lane]) begin
        beats = beats + 1;
        if (rd_last[lane] === 1'b1) tiles_read = tiles_read + 1;
      end
    end
  end

  // AHB-Lite write, one transfer with its data phase
  task ahb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
    end
  endtask

  // AHB-Lite read, with the data taken in the middle of its data phase
  task ahb_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b0;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      data = ahb_hrdata;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
    end
  endtask

  // One set of 144 code lengths on every lane
  integer beat;

  task send_lengths;
    begin
      for (beat = 0; beat < 144; beat = beat + 1) begin
        @(negedge clk);
        cl_valid = 4'b1111;
        cl_data = 6'd2 + beat[3:0];
        cl_last = beat == 143;
        @(posedge clk);
        while (cl_ready !== 4'b1111) @(posedge clk);
      end
      @(negedge clk);
      cl_valid = 4'b0000;
      cl_last = 1'b0;
    end
  endtask

  // Register values read back
  reg [31:0] id_value;
  reg [31:0] control_value;

  // Units of one tile, offered every cycle
  integer unit;
  integer seed = 7;

  task send_tile(input [1:0] component, input integer units);
    begin
      for (unit = 0; unit < units; unit = unit + 1) begin
        @(negedge clk);
        tu_valid = 1'b1;
        tu_tile_start = unit == 0;
        tu_last = unit == units - 1;
        tu_comp = component;
        tu_a = $random(seed) % 300;
        tu_h = $random(seed) % 120;
        tu_v = $random(seed) % 120;
        tu_d = $random(seed) % 40;
        @(posedge clk);
        while (tu_ready !== 1'b1) @(posedge clk);
      end
      @(negedge clk);
      tu_valid = 1'b0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    held_low = 1'b1;

    // Both pins low for their minimum lengths, then every control output must be known
    fork
      repeat (16) @(posedge clk);
      repeat (8) @(posedge hclk);
    join
    known = 1'b1;
    $display("XCHECK all control outputs known from edge %0d of either clock", first_known);
    @(negedge clk);
    held_low = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // A short burst: configuration, tables, two tiles, read by a ready coder.
    // CONTROL bit 1 turns on the final revision's weighting, so that its weight
    // path runs in the burst. The base ignores the bit.
    ahb_write(12'h004, 32'h3);
    ahb_write(12'h018, 32'd20);
    ahb_write(12'h020, 32'd1);
    ahb_read(12'h000, id_value);
    ahb_read(12'h004, control_value);
    $display("XCHECK ID 0x%08h, CONTROL 0x%08h", id_value, control_value);
    send_lengths;
    fork
      begin
        send_tile(2'd0, 64);
        send_tile(2'd1, 128);
      end
`ifdef XCHECK_INJECT_X
      begin
        #200;
        force tu_ready = 1'bx;
        #3;
        release tu_ready;
      end
`endif
    join
    wait (tiles_read == 8);
    repeat (50) @(posedge clk);

    $display("XCHECK %0d beats of %0d tiles read", beats, tiles_read);
    if (misses == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d misses", misses);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog: the burst did not end within 20 us");
    $finish;
  end

endmodule
