// AHB-Lite slave and register file on hclk. The address phase is registered
// and a write lands at the end of its data phase, decoded from that register.
// The responses leave from registers, so the error check and the read select
// are formed from the address-phase signals, and a read that directly follows
// a write sees the written value.
module cerise_ahb_slave (
  input  logic        hclk,
  input  logic        reset,
  input  logic        early_reset,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [68:0] fields,
  output logic        commit,
  input  logic        pending,
  input  logic [16:0] status
);

  localparam logic [31:0] ID_VALUE = 32'h43524401;

  localparam logic [3:0] ID       = 4'd0;
  localparam logic [3:0] CONTROL  = 4'd1;
  localparam logic [3:0] STEP_Y   = 4'd2;
  localparam logic [3:0] STEP_U   = 4'd3;
  localparam logic [3:0] STEP_V   = 4'd4;
  localparam logic [3:0] DEADZONE = 4'd5;
  localparam logic [3:0] LAMBDA   = 4'd6;
  localparam logic [3:0] DSHIFT   = 4'd7;
  localparam logic [3:0] COMMIT   = 4'd8;
  localparam logic [3:0] STATUS   = 4'd9;

  // Address phase
  logic       take;
  logic       bad;
  logic       access;
  logic       access_write;
  logic       access_bad;
  logic [3:0] access_index;
  logic       error_first;
  logic       readyout;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || ahb_haddr[11:6] != 6'd0
            || ahb_haddr[5:2] > STATUS;

  // Transfer held in reset
  // The bus can leave its reset before our synchronized reset ends. An address
  // phase taken then is held, with its data phase extended, and started at the
  // first edge out of reset. The flag clears while the pin is low, when no
  // master may address the slave, so it is known after power-up. An address
  // phase at the first edge after the pin rises can still see the early reset
  // high at the next two edges (three if the first stage releases an edge
  // late), so a flag set at either of the last two edges is kept.
  logic held;
  logic [1:0] last_take;

  always_ff @(posedge hclk) begin
    last_take <= {last_take[0], take};
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      held <= take | (held & (|last_take | ~early_reset));
    end else begin
      held <= 1'b0;
    end
  end

  // Data phase start, of a transfer taken now or of the held one
  logic       start;
  logic       start_bad;
  logic       start_read;
  logic [3:0] start_index;

  assign start = take | held;
  assign start_bad = held ? access_bad : bad;
  assign start_read = held ? ~access_write : ~ahb_hwrite;
  assign start_index = held ? access_index : ahb_haddr[5:2];

  // Data phase strobes
  logic [9:0] write_strobe;

  for (genvar index = 0; index < 10; index++) begin : g_strobe
    assign write_strobe[index] = access & access_write & access_index == index;
  end

  assign commit = write_strobe[COMMIT];

  // Register file
  logic        rdoq_enable;
  logic [11:0] step_y;
  logic [11:0] step_u;
  logic [11:0] step_v;
  logic [11:0] deadzone;
  logic [7:0]  lambda;
  logic [11:0] dshift;
  logic [7:1]  field_clk;

  for (genvar index = 1; index < 8; index++) begin : g_field_gate
    cerise_clock_gate u_gate (
      .clk         (hclk),
      .enable      (write_strobe[index] | reset),
      .test_enable (test_enable),
      .gated_clk   (field_clk[index])
    );
  end

  always_ff @(posedge field_clk[CONTROL]) begin
    rdoq_enable <= reset | ahb_hwdata[0];
  end

  always_ff @(posedge field_clk[STEP_Y]) begin
    step_y <= reset ? 12'd32 : ahb_hwdata[11:0];
  end

  always_ff @(posedge field_clk[STEP_U]) begin
    step_u <= reset ? 12'd32 : ahb_hwdata[11:0];
  end

  always_ff @(posedge field_clk[STEP_V]) begin
    step_v <= reset ? 12'd32 : ahb_hwdata[11:0];
  end

  always_ff @(posedge field_clk[DEADZONE]) begin
    deadzone <= reset ? 12'd16 : ahb_hwdata[11:0];
  end

  always_ff @(posedge field_clk[LAMBDA]) begin
    lambda <= reset ? 8'd16 : ahb_hwdata[7:0];
  end

  always_ff @(posedge field_clk[DSHIFT]) begin
    dshift <= reset ? 12'h444 : ahb_hwdata[11:0];
  end

  assign fields = {rdoq_enable, step_y, step_u, step_v, deadzone, lambda, dshift};

  // Read select
  // The read data register is loaded at the end of the address phase, the
  // same edge at which a write in its data phase lands, so the written value
  // is taken from the bus and a commit reads as pending at once.
  logic [31:0] read_value;

  always_comb begin
    case (start_index)
      ID:       read_value = ID_VALUE;
      CONTROL:  read_value = {31'd0, write_strobe[CONTROL] ? ahb_hwdata[0] : rdoq_enable};
      STEP_Y:   read_value = {20'd0, write_strobe[STEP_Y] ? ahb_hwdata[11:0] : step_y};
      STEP_U:   read_value = {20'd0, write_strobe[STEP_U] ? ahb_hwdata[11:0] : step_u};
      STEP_V:   read_value = {20'd0, write_strobe[STEP_V] ? ahb_hwdata[11:0] : step_v};
      DEADZONE: read_value = {20'd0, write_strobe[DEADZONE] ? ahb_hwdata[11:0] : deadzone};
      LAMBDA:   read_value = {24'd0, write_strobe[LAMBDA] ? ahb_hwdata[7:0] : lambda};
      DSHIFT:   read_value = {20'd0, write_strobe[DSHIFT] ? ahb_hwdata[11:0] : dshift};
      STATUS:   read_value = {8'd0, status[16:9], 4'd0, status[8:5], status[4:1], 2'd0,
                              status[0], pending | commit};
      default:  read_value = 32'd0;
    endcase
  end

  // Response
  // In reset, readyout goes low behind an address phase, so that its data
  // phase is still extended when the reset ends.
  always_ff @(posedge hclk) begin
    if (reset) begin
      access <= 1'b0;
      error_first <= 1'b0;
      readyout <= ~start;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else if (error_first) begin
      access <= 1'b0;
      error_first <= 1'b0;
      readyout <= 1'b1;
    end else begin
      access <= start & ~start_bad;
      error_first <= start & start_bad;
      readyout <= ~(start & start_bad);
      ahb_hresp <= start & start_bad;
      ahb_hrdata <= start & ~start_bad & start_read ? read_value : 32'd0;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[5:2];
      access_bad <= bad;
    end
  end

  assign ahb_hreadyout = readyout & ~reset;

endmodule
