// ============================================================================
// scan_shift_tb.sv: shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  MAX_BITS  = 65536;
  localparam real PERIOD_NS = 10.0;

  logic                clk;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  // Shift mode, both clocks from one 100 MHz source
  ptw_top dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length    [CHAINS];
  int inversion [CHAINS];
  int walking_bits;
  int stream_bits;
  int cycles;
  bit pattern   [CHAINS][MAX_BITS];

  int compared  [CHAINS];
  int mismatch  [CHAINS];
  int unknown   [CHAINS];

  // ----------------------------------------------------------------------------
  // Chains and patterns
  // ----------------------------------------------------------------------------
  // Each chain gets its own walking period and its own LFSR seed, so that
  // crossed or merged chains also show as mismatches.
  task automatic make_patterns();
    int longest;
    int value;
    logic [15:0] lfsr;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversion%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no inversion given for chain %0d", chain);
        $finish;
      end
      inversion[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    walking_bits = longest / 2 + 8;
    stream_bits  = longest + 16;
    cycles       = longest + stream_bits + 2;
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL: chains too long for the bench (%0d)", longest);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int index = 0; index < MAX_BITS; index++) begin
        if (index < walking_bits) begin
          pattern[chain][index] = (index % (chain + 9)) == chain;
        end else if (index < stream_bits) begin
          pattern[chain][index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hb400 : lfsr >> 1;
        end else begin
          pattern[chain][index] = 1'b0;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // scan_out is sampled and scan_in driven a quarter period before each
  // rising edge. A chain of L flops then shows at cycle j the bit that went
  // in at cycle j - L. Its lockup latch opens on the low phase and adds no
  // cycle.
  initial begin
    logic expected;
    clk     = 1'b0;
    scan_in = '0;
    make_patterns();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < stream_bits) begin
          expected = pattern[chain][index] ^ inversion[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] == 0) begin
              $display("chain %0d: scan_out unknown at cycle %0d", chain, cycle);
            end
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatch[chain] == 0) begin
              $display("chain %0d: bit %0d of the pattern came out as %b, expected %b", chain, index,
                       scan_out[chain], expected);
            end
            mismatch[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    report();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %5d flops, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared[chain], mismatch[chain], unknown[chain]);
      if (compared[chain] != stream_bits || mismatch[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
