// ===========================================================================
// gain_apply_tb.sv: gain apply against the integer model
// ===========================================================================

`timescale 1ns/1ps

module gain_apply_tb;

  import datapath_ref::*;

  typedef struct {
    longint x_i;
    longint x_q;
    longint g_i;
    longint g_q;
    longint c_i;
    longint c_q;
    longint y_i;
    longint y_q;
    longint z_i;
    longint z_q;
    longint p_i;
    longint p_q;
  } tone_t;

  logic               clk_core = 1'b0;
  logic               valid_p3 = 1'b0;
  logic               valid_p4 = 1'b0;
  logic               valid_p5 = 1'b0;
  logic               valid_p6 = 1'b0;
  logic signed [15:0] x_i      = '0;
  logic signed [15:0] x_q      = '0;
  logic signed [13:0] g_i      = '0;
  logic signed [13:0] g_q      = '0;
  logic signed [15:0] c_i      = '0;
  logic signed [15:0] c_q      = '0;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] p_i;
  logic signed [15:0] p_q;

  gain_apply dut (
    .clk_core (clk_core),
    .scan_en  (1'b0),
    .valid_p3 (valid_p3),
    .valid_p4 (valid_p4),
    .valid_p5 (valid_p5),
    .valid_p6 (valid_p6),
    .x_i      (x_i),
    .x_q      (x_q),
    .g_i      (g_i),
    .g_q      (g_q),
    .c_i      (c_i),
    .c_q      (c_q),
    .y_i      (y_i),
    .y_q      (y_q),
    .z_i      (z_i),
    .z_q      (z_q),
    .p_i      (p_i),
    .p_q      (p_q)
  );

  always #1 clk_core = ~clk_core;

  tone_t  tones[$];
  int     start_of[$];
  int     tone_at[int];
  int     errors = 0;
  int     hits[string];

  // ---------------------------------------------------------------------------
  // Expected values and coverage
  // ---------------------------------------------------------------------------

  function automatic void count(string name, bit hit);
    if (hit)
      hits[name] = hits.exists(name) ? hits[name] + 1 : 1;
  endfunction

  function automatic longint rounded(longint value, int shift, string name);
    longint result;
    result = rnd(value, shift);
    count({name, " half"}, (value & ((longint'(1) << shift) - 1)) == (longint'(1) << (shift - 1)));
    count({name, " high"}, result > 32767);
    count({name, " low"}, result < -32768);
    return sat(result, 16);
  endfunction

  function automatic tone_t expect_tone(tone_t tone);
    tone.y_i = rounded(tone.x_i * tone.g_i - tone.x_q * tone.g_q, 12, "y_i");
    tone.y_q = rounded(tone.x_i * tone.g_q + tone.x_q * tone.g_i, 12, "y_q");
    tone.z_i = rounded(tone.y_i * tone.c_i - tone.y_q * tone.c_q, 14, "z_i");
    tone.z_q = rounded(tone.y_i * tone.c_q + tone.y_q * tone.c_i, 14, "z_q");
    tone.p_i = rounded(tone.x_i * tone.c_i - tone.x_q * tone.c_q, 14, "p_i");
    tone.p_q = rounded(tone.x_i * tone.c_q + tone.x_q * tone.c_i, 14, "p_q");
    count("c quadrant ++", tone.c_i >= 0 && tone.c_q >= 0);
    count("c quadrant -+", tone.c_i < 0 && tone.c_q >= 0);
    count("c quadrant --", tone.c_i < 0 && tone.c_q < 0);
    count("c quadrant +-", tone.c_i >= 0 && tone.c_q < 0);
    return tone;
  endfunction

  function automatic longint random_value(int width);
    return longint'(signed'(32'($urandom) <<< (32 - width))) >>> (32 - width);
  endfunction

  function automatic void add_tone(longint xi, longint xq, longint gi, longint gq, longint ci, longint cq);
    tone_t tone;
    tone = '{xi, xq, gi, gq, ci, cq, 0, 0, 0, 0, 0, 0};
    tones.push_back(expect_tone(tone));
  endfunction

  function automatic void check(string name, int tone, longint actual, longint expected);
    if (actual != expected) begin
      errors++;
      if (errors < 10)
        $error("tone %0d %s = %0d, expected %0d", tone, name, actual, expected);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    longint x_set[$] = '{-32768, -32767, -1, 0, 1, 32767};
    longint g_set[$] = '{-8192, -8191, -2048, -1, 0, 1, 2048, 8191};
    longint c_set[$] = '{-32768, -16384, -1, 0, 1, 16384, 32767};
    int     cycle;
    int     last_cycle;

    // corner values on every operand, exact halves among them
    foreach (x_set[a])
      foreach (x_set[b])
        foreach (g_set[c])
          foreach (g_set[d])
            add_tone(x_set[a], x_set[b], g_set[c], g_set[d], c_set[$urandom_range(0, 6)], c_set[$urandom_range(0, 6)]);
    foreach (c_set[a])
      foreach (c_set[b])
        for (int count = 0; count < 40; count++)
          add_tone(random_value(16), random_value(16), random_value(14), random_value(14), c_set[a], c_set[b]);
    for (int count = 0; count < 100000; count++)
      add_tone(random_value(16), random_value(16), random_value(14), random_value(14), random_value(16), random_value(16));

    // tones four or more cycles apart
    cycle = 0;
    foreach (tones[index]) begin
      start_of.push_back(cycle);
      tone_at[cycle] = index;
      cycle += ($urandom_range(0, 3) == 0) ? $urandom_range(5, 9) : 4;
    end
    last_cycle = cycle + 12;

    for (int now = 0; now < last_cycle; now++) begin
      int at_p3;
      int at_p4;
      int at_p5;
      int at_p6;
      @(negedge clk_core);

      // registered at P4 and P6, held for four cycles
      for (int stage = 5; stage <= 10; stage++) begin
        if (tone_at.exists(now - stage)) begin
          int index;
          index = tone_at[now - stage];
          if (stage <= 8) begin
            check("y_i", index, y_i, tones[index].y_i);
            check("y_q", index, y_q, tones[index].y_q);
          end
          if (stage >= 7) begin
            check("z_i", index, z_i, tones[index].z_i);
            check("z_q", index, z_q, tones[index].z_q);
            check("p_i", index, p_i, tones[index].p_i);
            check("p_q", index, p_q, tones[index].p_q);
          end
        end
      end

      // inputs outside their cycles are random
      at_p3    = tone_at.exists(now - 3) ? tone_at[now - 3] : -1;
      at_p4    = tone_at.exists(now - 4) ? tone_at[now - 4] : -1;
      at_p5    = tone_at.exists(now - 5) ? tone_at[now - 5] : -1;
      at_p6    = tone_at.exists(now - 6) ? tone_at[now - 6] : -1;
      valid_p3 = at_p3 >= 0;
      valid_p4 = at_p4 >= 0;
      valid_p5 = at_p5 >= 0;
      valid_p6 = at_p6 >= 0;
      x_i      = 16'(random_value(16));
      x_q      = 16'(random_value(16));
      g_i      = 14'(random_value(14));
      g_q      = 14'(random_value(14));
      c_i      = 16'(random_value(16));
      c_q      = 16'(random_value(16));
      if (at_p3 >= 0 || at_p4 >= 0) begin
        x_i = 16'(tones[at_p3 >= 0 ? at_p3 : at_p4].x_i);
        x_q = 16'(tones[at_p3 >= 0 ? at_p3 : at_p4].x_q);
      end
      for (int stage = 3; stage <= 6; stage++) begin
        if (tone_at.exists(now - stage)) begin
          g_i = 14'(tones[tone_at[now - stage]].g_i);
          g_q = 14'(tones[tone_at[now - stage]].g_q);
        end
      end
      if (at_p5 >= 0) begin
        c_i = 16'(tones[at_p5].c_i);
        c_q = 16'(tones[at_p5].c_q);
      end
    end

    $display("gain_apply: %0d tones", tones.size());
    foreach (hits[name])
      $display("gain_apply: %-14s %0d", name, hits[name]);
    if (hits.size() != 22) begin
      errors++;
      $error("a directed case was not reached");
    end
    if (errors != 0)
      $fatal(1, "gain_apply: FAIL, %0d mismatches", errors);
    $display("gain_apply: PASS");
    $finish;
  end

endmodule
