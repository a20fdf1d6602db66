// ===========================================================================
// err_form_tb.sv: error former against the integer model
// ===========================================================================

`timescale 1ns/1ps

module err_form_tb;

  import datapath_ref::*;

  logic               clk_core = 1'b0;
  logic               valid_p7 = 1'b0;
  logic signed [15:0] z_i      = '0;
  logic signed [15:0] z_q      = '0;
  logic signed [15:0] r_i      = '0;
  logic signed [15:0] r_q      = '0;
  logic [3:0]         rshift   = 4'd4;
  logic signed [16:0] e_i;
  logic signed [16:0] e_q;
  logic signed [7:0]  q_i;
  logic signed [7:0]  q_q;
  logic               q_clip;

  err_form dut (
    .clk_core (clk_core),
    .scan_en  (1'b0),
    .valid_p7 (valid_p7),
    .z_i      (z_i),
    .z_q      (z_q),
    .r_i      (r_i),
    .r_q      (r_q),
    .rshift   (rshift),
    .e_i      (e_i),
    .e_q      (e_q),
    .q_i      (q_i),
    .q_q      (q_q),
    .q_clip   (q_clip)
  );

  always #1 clk_core = ~clk_core;

  int     errors    = 0;
  longint vectors   = 0;
  bit     expecting = 0;
  longint error_i;
  longint error_q;
  int     hits[string];

  function automatic void count(string name, bit hit);
    if (hit)
      hits[name] = hits.exists(name) ? hits[name] + 1 : 1;
  endfunction

  function automatic longint random_value(int width);
    return longint'(signed'(32'($urandom) <<< (32 - width))) >>> (32 - width);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive and check
  // ---------------------------------------------------------------------------

  // e registered at P7, q and q_clip formed from it with the present shift
  task automatic check_outputs();
    longint expected_q_i;
    longint expected_q_q;
    bit     expected_clip;
    int     shift;
    if (!expecting)
      return;
    shift         = int'(rshift);
    expected_q_i  = sat(rnd(error_i, shift), 8);
    expected_q_q  = sat(rnd(error_q, shift), 8);
    expected_clip = expected_q_i != rnd(error_i, shift) || expected_q_q != rnd(error_q, shift);
    if (e_i != error_i || e_q != error_q || q_i != expected_q_i || q_q != expected_q_q || q_clip != expected_clip) begin
      errors++;
      if (errors < 10)
        $error("sr %0d: e (%0d, %0d) q (%0d, %0d) clip %0d, expected e (%0d, %0d) q (%0d, %0d) clip %0d",
               shift, e_i, e_q, q_i, q_q, q_clip, error_i, error_q, expected_q_i, expected_q_q, expected_clip);
    end
    count("q_i high", rnd(error_i, shift) > 127);
    count("q_i low", rnd(error_i, shift) < -128);
    count("q_q high", rnd(error_q, shift) > 127);
    count("q_q low", rnd(error_q, shift) < -128);
    count($sformatf("half, sr %0d", shift), shift > 0 && (error_i & ((longint'(1) << shift) - 1)) == (longint'(1) << (shift - 1)));
  endtask

  task automatic form(longint zi, longint zq, longint ri, longint rq);
    @(negedge clk_core);
    check_outputs();
    valid_p7 = 1'b1;
    z_i      = 16'(zi);
    z_q      = 16'(zq);
    r_i      = 16'(ri);
    r_q      = 16'(rq);
    error_i  = zi - ri;
    error_q  = zq - rq;
    expecting = 1;
    vectors++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      check_outputs();
      valid_p7 = 1'b0;
      z_i      = 16'(random_value(16));
      z_q      = 16'(random_value(16));
      r_i      = 16'(random_value(16));
      r_q      = 16'(random_value(16));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    longint value_set[$] = '{-32768, -32767, -8192, -1, 0, 1, 8192, 32767};

    // every shift with corner values on all four inputs
    for (int shift = 0; shift < 16; shift++) begin
      @(negedge clk_core);
      rshift = 4'(shift);
      foreach (value_set[a])
        foreach (value_set[b])
          foreach (value_set[c])
            foreach (value_set[d])
              form(value_set[a], value_set[b], value_set[c], value_set[d]);
      for (int count = 0; count < 20000; count++)
        form(random_value(16), random_value(16), random_value(16), random_value(16));
    end

    // random, with idle cycles and shift changes between tones
    for (int count = 0; count < 200000; count++) begin
      form(random_value(16), random_value(16), random_value(16), random_value(16));
      if ($urandom_range(0, 3) == 0)
        idle($urandom_range(1, 4));
      if ($urandom_range(0, 99) == 0)
        rshift = 4'($urandom);
    end
    idle(1);

    $display("err_form: %0d vectors", vectors);
    foreach (hits[name])
      $display("err_form: %-14s %0d", name, hits[name]);
    if (hits.size() != 19) begin
      errors++;
      $error("a directed case was not reached");
    end
    if (errors != 0)
      $fatal(1, "err_form: FAIL, %0d mismatches", errors);
    $display("err_form: PASS");
    $finish;
  end

endmodule
