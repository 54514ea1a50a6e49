// Behavioural model of the kit's 256x64 single-port macro. A write replaces
// the word (the kit's own model ORs it in), and the read data keeps its value
// in cycles without an access.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        cerise_ram_probe_pkg::ram_write_t record;
        memory[addr_in] <= wd_in;
        record.cycle_time = $time;
        record.instance_path = $sformatf("%m");
        record.address = 32'(addr_in);
        record.data = wd_in;
        cerise_ram_probe_pkg::writes.push_back(record);
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
