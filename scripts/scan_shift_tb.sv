// Shift test of the scan chains on a netlist: a known pattern goes in at every scan_in and must come
// out of its scan_out one chain length later, inverted once for each inversion on the chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 17;
  localparam int ClkChains = 16;
  localparam int ExtraCycles = 96;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        tu_valid = 1'b0;
  logic        tu_ready;
  logic        tu_tile_start = 1'b0;
  logic        tu_last = 1'b0;
  logic [1:0]  tu_comp = '0;
  logic [13:0] tu_a = '0;
  logic [13:0] tu_h = '0;
  logic [13:0] tu_v = '0;
  logic [13:0] tu_d = '0;
  logic        rd_a_valid, rd_h_valid, rd_v_valid, rd_d_valid;
  logic        rd_a_ready = 1'b0;
  logic        rd_h_ready = 1'b0;
  logic        rd_v_ready = 1'b0;
  logic        rd_d_ready = 1'b0;
  logic [15:0] rd_a_data, rd_h_data, rd_v_data, rd_d_data;
  logic        rd_a_last, rd_h_last, rd_v_last, rd_d_last;
  logic        cl_a_valid = 1'b0;
  logic        cl_h_valid = 1'b0;
  logic        cl_v_valid = 1'b0;
  logic        cl_d_valid = 1'b0;
  logic        cl_a_ready, cl_h_ready, cl_v_ready, cl_d_ready;
  logic [5:0]  cl_a_data = '0;
  logic [5:0]  cl_h_data = '0;
  logic [5:0]  cl_v_data = '0;
  logic [5:0]  cl_d_data = '0;
  logic        cl_a_last = 1'b0;
  logic        cl_h_last = 1'b0;
  logic        cl_v_last = 1'b0;
  logic        cl_d_last = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  cerise_rdoq dut (.*);

  // Chain table: length and inversions of each chain, one chain a line
  int lengths [Chains];
  int inversions [Chains];
  int compared [Chains];
  int mismatches [Chains];
  int longest = 0;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      int count;
      // A $fscanf inside the condition loses the values that it reads, so its count is taken first.
      count = $fscanf(file, "%d %d", lengths[chain], inversions[chain]);
      if (count != 2 || lengths[chain] < 1) begin
        $fatal(1, "chain %0d has no length in %s", chain, path);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    $fclose(file);
  end

  // Pattern
  // Runs of zeros, runs of ones, alternation and a scrambled stretch, different in every chain
  function automatic logic pattern(int chain, int cycle);
    int unsigned mixed;
    case ((cycle / 24) % 4)
      0: return 1'b0;
      1: return 1'b1;
      2: return logic'(cycle + chain);
      default: begin
        mixed = (cycle * 32'd2654435761) ^ (chain * 32'd40503);
        mixed = mixed ^ (mixed >> 13);
        return mixed[7];
      end
    endcase
  endfunction

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // Shift and compare
  // After edge k the chain's last flop holds the bit that went in at edge k - length + 1.
  int clk_cycle = 0;
  int hclk_cycle = 0;

  task automatic step(int first, int last, int cycle);
    logic expected;
    for (int chain = first; chain <= last; chain++) begin
      if (cycle >= lengths[chain] - 1) begin
        expected = pattern(chain, cycle - lengths[chain] + 1) ^ logic'(inversions[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      scan_in[chain] = pattern(chain, cycle + 1);
    end
  endtask

  initial begin
    #0;
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
  end

  always @(posedge clk) begin
    #1;
    step(0, ClkChains - 1, clk_cycle);
    clk_cycle++;
  end

  always @(posedge hclk) begin
    #1;
    step(ClkChains, Chains - 1, hclk_cycle);
    hclk_cycle++;
  end

  // Verdict
  initial begin
    int failed;
    int bits;
    #1;
    wait (clk_cycle >= longest + ExtraCycles && hclk_cycle >= longest + ExtraCycles);
    failed = 0;
    bits = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d mismatches", chain, lengths[chain],
        inversions[chain], compared[chain], mismatches[chain]);
      bits += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < ExtraCycles) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, Chains);
      $fatal(1, "scan shift mismatch");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", Chains, bits);
    $finish;
  end

endmodule
