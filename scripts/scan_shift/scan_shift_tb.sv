// ---------------------------------------------------------------------
// scan_shift_tb.sv   shift through all eight chains of a netlist
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real PERIOD    = 10.0;

  // -------------------------------------------------------------------
  // Shift mode
  // -------------------------------------------------------------------

  // Functional inputs are left open. With scan_en high every scan flop
  // takes SI, so the unknowns they carry never reach a chain.
  reg              clk     = 1'b0;
  reg              scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  prec_cluster dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rst_axi_n (1'b1),
    .scan_en   (scan_en),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  prec_node dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // -------------------------------------------------------------------
  // Expected chains
  // -------------------------------------------------------------------

  int cycles;
  int checked;
  int length [CHAINS];
  int parity [CHAINS];

  reg pattern  [CHAINS][MAX_CYCLES];
  reg observed [CHAINS][MAX_CYCLES];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift: ERROR missing or bad +cycles");
      $fatal(1);
    end
    if (!$value$plusargs("chains=%h", checked)) begin
      checked = (1 << CHAINS) - 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!checked[chain]) continue;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: ERROR missing +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("scan_shift: ERROR missing +parity%0d", chain);
        $fatal(1);
      end
      parity[chain] = value;
    end
  end

  // -------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each from its own seed
  reg [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        scan_in[chain] = pattern[chain][cycle];
      end

      // scan_out is sampled 1 ns before the edge that takes this bit
      #(PERIOD / 2 - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 2 + 2.0);
    end
    report();
    $finish;
  end

  // -------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------

  // Once a chain of L flops is flushed, cycle n shows the bit driven in
  // cycle n - L, inverted when the chain inverts an odd number of times.
  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared   = 0;
      int mismatches = 0;
      int unknowns   = 0;
      if (!checked[chain]) continue;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        reg expected;
        expected = pattern[chain][cycle - length[chain]] ^ parity[chain][0];
        compared++;
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
          if (unknowns < 3) begin
            $display("scan_shift: chain %0d cycle %0d scan_out is %b", chain, cycle,
                     observed[chain][cycle]);
          end
          unknowns++;
        end else if (observed[chain][cycle] !== expected) begin
          if (mismatches < 3) begin
            $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     observed[chain][cycle], expected);
          end
          mismatches++;
        end
      end
      if (compared > length[chain] && mismatches == 0 && unknowns == 0) begin
        passed++;
        $display("scan_shift: chain %0d length %0d parity %0d compared %0d mismatches 0 unknown 0 PASS",
                 chain, length[chain], parity[chain], compared);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d parity %0d compared %0d mismatches %0d unknown %0d FAIL",
                 chain, length[chain], parity[chain], compared, mismatches, unknowns);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
