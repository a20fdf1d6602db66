// ===========================================================================
// slicer_tb.sv: slicer against the integer model
// ===========================================================================

`timescale 1ns/1ps

module slicer_tb;

  import datapath_ref::*;

  logic               clk_core = 1'b0;
  logic               valid_p7 = 1'b0;
  logic signed [15:0] z_i      = '0;
  logic signed [15:0] z_q      = '0;
  logic [3:0]         loading  = '0;
  logic               sync     = 1'b0;
  logic [1:0]         tone_low = '0;
  logic [1:0]         probe    = '0;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic [11:0]        decision;

  slicer dut (
    .clk_core (clk_core),
    .scan_en  (1'b0),
    .valid_p7 (valid_p7),
    .z_i      (z_i),
    .z_q      (z_q),
    .loading  (loading),
    .sync     (sync),
    .tone_low (tone_low),
    .probe    (probe),
    .r_i      (r_i),
    .r_q      (r_q),
    .decision (decision)
  );

  always #1 clk_core = ~clk_core;

  int          errors    = 0;
  longint      vectors   = 0;
  logic        expecting = 1'b0;
  logic [11:0] expected_decision;
  int          corner_moves_i;
  int          corner_moves_q;
  int          corner_ties;
  int          level_ties;

  function automatic logic signed [15:0] clip16(longint value);
    return 16'(sat(value, 16));
  endfunction

  // ---------------------------------------------------------------------------
  // Drive and check
  // ---------------------------------------------------------------------------

  task automatic check_decision();
    if (expecting && decision !== expected_decision) begin
      errors++;
      if (errors < 10)
        $error("decision %h, expected %h", decision, expected_decision);
    end
  endtask

  task automatic slice_one(longint value_i, longint value_q, int load, bit is_sync, int tone_bits, int probe_bits);
    slice_t expected;
    slice_t plain;
    longint expected_r_i;
    longint expected_r_q;
    @(negedge clk_core);
    check_decision();
    valid_p7 = 1'b1;
    z_i      = clip16(value_i);
    z_q      = clip16(value_q);
    loading  = 4'(load);
    sync     = is_sync;
    tone_low = 2'(tone_bits);
    probe    = 2'(probe_bits);
    #0.5;
    expected     = slice(z_i, z_q, load);
    expected_r_i = is_sync ? pilot(probe_bits & 1, tone_bits & 1) : expected.point_i;
    expected_r_q = is_sync ? pilot(probe_bits >> 1, tone_bits >> 1) : expected.point_q;
    if (r_i != expected_r_i || r_q != expected_r_q) begin
      errors++;
      if (errors < 10)
        $error("loading %0d sync %0d z (%0d, %0d): r (%0d, %0d), expected (%0d, %0d)",
               load, is_sync, z_i, z_q, r_i, r_q, expected_r_i, expected_r_q);
    end
    expected_decision = {6'(expected.index_i), 6'(expected.index_q)};
    expecting         = 1'b1;
    vectors++;

    // corner and tie coverage
    plain = slice(z_i, z_q, 0);
    if (load inside {5, 7, 9, 11}) begin
      int bits;
      int m;
      int unit;
      int levels;
      bits   = load;
      m      = (bits - 1) / 2;
      unit   = 1 << (13 - m);
      levels = 3 * (1 << (m - 1));
      if (int'(floor_div(z_i + levels * unit, 2 * unit)) != expected.index_i &&
          expected.index_i > 0 && expected.index_i < levels - 1)
        corner_moves_i++;
      if (int'(floor_div(z_q + levels * unit, 2 * unit)) != expected.index_q &&
          expected.index_q > 0 && expected.index_q < levels - 1)
        corner_moves_q++;
      if ((z_i == z_q || z_i == -z_q) && z_i > 8192)
        corner_ties++;
    end
    if (load == 12 && (z_i & 16'h01ff) == 0)
      level_ties++;
  endtask

  task automatic idle();
    @(negedge clk_core);
    check_decision();
    valid_p7 = 1'b0;
    z_i      = 16'($urandom);
    z_q      = 16'($urandom);
    loading  = 4'($urandom);
    sync     = 1'($urandom);
    tone_low = 2'($urandom);
    probe    = 2'($urandom);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    // every loading, every value on each axis
    for (int load = 0; load < 16; load++) begin
      for (int value = -32768; value < 32768; value++) begin
        slice_one(value, longint'(signed'(16'($urandom))), load, 1'b0, 0, 0);
        slice_one(longint'(signed'(16'($urandom))), value, load, 1'b0, 0, 0);
      end
    end

    // cross corners on and beside both diagonals
    for (int load = 5; load <= 11; load += 2) begin
      for (int value = -32768; value < 32768; value++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          slice_one(value, value + offset, load, 1'b0, 0, 0);
          slice_one(value, -value + offset, load, 1'b0, 0, 0);
        end
      end
    end

    // pilot for every probe and tone pair
    for (int pair = 0; pair < 16; pair++)
      slice_one(longint'(signed'(16'($urandom))), longint'(signed'(16'($urandom))), $urandom_range(0, 15), 1'b1, pair & 3, pair >> 2);

    // random, with idle cycles between tones
    for (int count = 0; count < 200000; count++) begin
      slice_one(longint'(signed'(16'($urandom))), longint'(signed'(16'($urandom))), $urandom_range(0, 15),
                ($urandom_range(0, 7) == 0), $urandom_range(0, 3), $urandom_range(0, 3));
      repeat ($urandom_range(0, 4) == 0 ? $urandom_range(1, 4) : 0)
        idle();
    end
    idle();

    $display("slicer: %0d vectors, %0d I and %0d Q corner moves, %0d diagonal points, %0d level ties",
             vectors, corner_moves_i, corner_moves_q, corner_ties, level_ties);
    if (corner_moves_i == 0 || corner_moves_q == 0 || corner_ties == 0 || level_ties == 0) begin
      errors++;
      $error("a directed case was not reached");
    end
    if (errors != 0)
      $fatal(1, "slicer: FAIL, %0d mismatches", errors);
    $display("slicer: PASS");
    $finish;
  end

endmodule
