// ===========================================================================
// scan_shift_tb.sv: scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int CYCLES     = 2 * MAX_LENGTH + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode
  // Both clocks run at the 100 MHz shift rate with rising edges aligned, and
  // scan_mode holds every synchronized reset inactive.
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  ruston_slc dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  slc_line dut (
    .clk_core  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Patterns and responses
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    int flops;
    int total;
    int failures;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL no +flops count given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
    end

    // Shift a pseudo-random pattern into every chain at once. Each output is
    // read before the edge that shifts in the next bit.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
    end

    // Chain lengths
    // A chain of N flops gives back the bit sent N cycles earlier, inverted
    // when an odd number of inversions lies on its path. Every bit after the
    // first N must match, which the pattern allows for one N only.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      length = 0;
      for (int candidate = 1; candidate <= MAX_LENGTH && length == 0; candidate++) begin
        for (int inverted = 0; inverted < 2 && length == 0; inverted++) begin
          bit match;
          match = 1'b1;
          for (int cycle = candidate; cycle < CYCLES && match; cycle++) begin
            if (received[cycle][chain] !== (sent[cycle - candidate][chain] ^ inverted[0]))
              match = 1'b0;
          end
          if (match) begin
            length = candidate;
            polarity = inverted;
          end
        end
      end
      if (length == 0) begin
        $display("SCAN FAIL chain %0d: scan_out[%0d] does not return the pattern of scan_in[%0d] within %0d flops",
                 chain, chain, chain, MAX_LENGTH);
        failures++;
      end else begin
        if (polarity)
          $display("SCAN chain %0d: %0d flops, inverting", chain, length);
        else
          $display("SCAN chain %0d: %0d flops, not inverting", chain, length);
        total += length;
      end
    end

    // Every scan flop must lie on exactly one chain
    if (failures == 0 && total != flops) begin
      $display("SCAN FAIL the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
