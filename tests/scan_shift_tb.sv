// Scan shift bench for the gate netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 65536;
  localparam int Reported = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [63:0] clean_tdata;
  logic clean_tvalid;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  thornback dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_tdata(64'd0),
    .tx_tvalid(1'b0),
    .rx_tdata(64'd0),
    .rx_tvalid(1'b0),
    .clean_tdata(clean_tdata),
    .clean_tvalid(clean_tvalid),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz, both domains in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  int length [Chains];
  int inverted [Chains];
  int compared [Chains];
  int mismatches [Chains];
  int unknown [Chains];
  bit pattern [Chains][MaxCycles];
  logic [31:0] lfsr [Chains];

  initial begin
    int cycles;
    int longest;
    int failed;

    // Chain table from the trace
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      length[chain] = $value$plusargs(name, value) ? value : -1;
      name = $sformatf("inverted%0d=%%d", chain);
      inverted[chain] = $value$plusargs(name, value) ? value : 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    // Every chain is filled from its input and then flushed once more, so each flop's
    // starting value leaves through the output and is replaced by pattern bits.
    cycles = 2 * longest + 32;
    if (cycles > MaxCycles) begin
      $display("chains too long for the bench: %0d", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= Reported) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
      end
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Report
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] <= 0) begin
        $display("chain %0d: no traced length", chain);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %s, %0d cycles, %0d bits compared, %0d mismatches, %0d unknown",
                 chain, length[chain], inverted[chain] != 0 ? "inverted" : "true", cycles, compared[chain],
                 mismatches[chain], unknown[chain]);
        if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < length[chain]) begin
          failed++;
        end
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
