// AHB-Lite master of the testbench, with a second slave on the bus that adds wait states
module cerise_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import cerise_tb_pkg::*;

  // Bus state: which slave owns the data phase, and the other slave's waits.
  // With a default slave, a cycle in which this slave is not selected gives
  // the data phase to the default slave, whose HREADYOUT is high, also after
  // hresetn.
  logic data_phase_ours = 1'b1;
  bit   default_slave = 0;
  int   other_waits = 0;
  int   other_count = 0;
  int   extended_cycles = 0;
  real  reset_fall_ns = -1.0;

  assign hready = data_phase_ours ? hreadyout : other_count == 0;

  always @(negedge hresetn) reset_fall_ns = $realtime;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_ours <= !default_slave;
      other_count <= 0;
    end else if (hready) begin
      data_phase_ours <= default_slave ? hsel : !(htrans[1] && !hsel);
      other_count <= htrans[1] && !hsel ? other_waits : 0;
    end else if (other_count > 0) begin
      other_count <= other_count - 1;
    end
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic transfer_t word_transfer(logic [11:0] address, bit write, logic [31:0] data);
    transfer_t transfer;
    transfer.select = 1;
    transfer.address = address;
    transfer.transfer = 2'b10;
    transfer.write = write;
    transfer.size = 3'd2;
    transfer.write_data = data;
    transfer.expect_error = 0;
    transfer.read_data = '0;
    transfer.error = 0;
    transfer.allow_waits = 0;
    transfer.waits = 0;
    return transfer;
  endfunction

  task automatic drive_address(transfer_t transfer);
    hsel <= transfer.select;
    haddr <= transfer.address;
    htrans <= transfer.transfer;
    hwrite <= transfer.write;
    hsize <= transfer.size;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // One process drives the bus, so its code is built once; callers hand it a list
  transfer_t request[$];
  bit        request_pending = 0;
  event      request_event;

  initial begin
    forever begin
      if (!request_pending) @(request_event);
      serve();
      request_pending = 0;
    end
  end

  // Pipelined: each address phase overlaps the previous data phase. A data
  // phase that ends at the first edge after hresetn fell is done normally, and
  // the bus is idle after it.
  task automatic serve();
    int address_phase = 0;
    int data_phase = -1;
    bit response[$];
    bit ready_seen[$];
    bit ready_now;
    bit in_reset;
    real edge_ns = $realtime;
    logic [31:0] read_now;

    #0.01;
    if (request.size() == 0) return;
    drive_address(request[0]);
    extended_cycles = 0;
    forever begin
      @(posedge hclk);
      ready_now = hready;
      read_now = hrdata;
      in_reset = !hresetn;
      if (in_reset && !(reset_fall_ns > edge_ns && ready_now && data_phase >= 0)) begin
        bench::fail("AHB transfer cut by hresetn");
        #0.01;
        drive_idle();
        return;
      end
      edge_ns = $realtime;
      if (data_phase < 0 && !ready_now) extended_cycles++;
      if (data_phase >= 0) begin
        response.push_back(hresp);
        ready_seen.push_back(hreadyout);
      end

      // In this simulator a process resumed by an edge can still drive flops
      // at that edge, so the bus changes a little after it
      #0.01;
      if (ready_now) begin
        if (data_phase >= 0) begin
          request[data_phase].read_data = read_now;
          request[data_phase].error = response.size() > 0 && response[response.size() - 1];
          request[data_phase].waits = check_response(request[data_phase], response, ready_seen);
          response.delete();
          ready_seen.delete();
        end
        if (in_reset) begin
          drive_idle();
          break;
        end
        data_phase = address_phase < request.size() ? address_phase : -1;
        if (address_phase < request.size()) address_phase++;
        if (address_phase < request.size()) drive_address(request[address_phase]);
        else drive_idle();
        if (data_phase >= 0) hwdata <= request[data_phase].write_data;
        if (data_phase < 0) break;
      end
    end
  endtask

  // The first address phase goes on the bus at once, before the next edge
  task automatic run(inout transfer_t list[$]);
    wait (request_pending == 0);
    request = list;
    request_pending = 1;
    -> request_event;
    wait (request_pending == 0);
    list = request;
  endtask

  // OKAY is one zero-wait cycle, ERROR two cycles with hreadyout low then high.
  // Where waits are allowed, cycles with hreadyout low and OKAY come first and
  // are counted.
  function automatic int check_response(transfer_t transfer, bit response[$], bit ready_seen[$]);
    string what = $sformatf("AHB read %03h size %0d", transfer.address, transfer.size);
    int    waits = 0;
    if (transfer.write) what = $sformatf("AHB write %03h size %0d", transfer.address, transfer.size);
    if (transfer.allow_waits) begin
      while (response.size() > 1 && !response[0] && !ready_seen[0]) begin
        void'(response.pop_front());
        void'(ready_seen.pop_front());
        waits++;
      end
    end
    if (!transfer.select) return waits;
    if (!transfer.transfer[1]) begin
      if (response.size() != 1 || response[0]) bench::fail($sformatf("%s: IDLE or BUSY did not get a zero-wait OKAY", what));
      return waits;
    end
    if (transfer.expect_error) begin
      if (response.size() != 2 || response[0] != 1 || ready_seen[0] != 0 || response[1] != 1 || ready_seen[1] != 1)
        bench::fail($sformatf("%s: expected the two-cycle ERROR response, saw %0d cycles ending with hresp %0d", what, response.size(), transfer.error));
    end else begin
      if (response.size() != 1 || response[0] != 0)
        bench::fail($sformatf("%s: expected a zero-wait OKAY, saw %0d cycles ending with hresp %0d", what, response.size(), transfer.error));
    end
    return waits;
  endfunction

  task automatic write(logic [11:0] address, logic [31:0] data);
    transfer_t list[$];
    list.push_back(word_transfer(address, 1, data));
    run(list);
    bench::register_written(address, data);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    transfer_t list[$];
    list.push_back(word_transfer(address, 0, '0));
    run(list);
    data = list[0].read_data;
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) bench::fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Back-to-back accesses, with the register mirror updated for the accepted writes
  task automatic burst(inout transfer_t list[$]);
    run(list);
    foreach (list[i]) begin
      if (list[i].select && list[i].transfer[1] && list[i].write && !list[i].expect_error) bench::register_written(list[i].address, list[i].write_data);
    end
  endtask

endmodule
