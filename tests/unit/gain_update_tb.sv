// ===========================================================================
// gain_update_tb.sv: updates and CORR order against the integer model
// ===========================================================================

`timescale 1ns/1ps

module gain_update_tb;

  import datapath_ref::*;

  typedef struct {
    int     start;
    bit     update;
    bit     discarded;
    longint g_i;
    longint g_q;
    longint y_i;
    longint y_q;
    longint p_i;
    longint p_q;
    longint e_i;
    longint e_q;
    longint gain_i;
    longint gain_q;
  } tone_t;

  logic               clk_core   = 1'b0;
  logic               rst_n      = 1'b0;
  logic               valid_p5   = 1'b0;
  logic               valid_p6   = 1'b0;
  logic               valid_p8   = 1'b0;
  logic               valid_p9   = 1'b0;
  logic               update     = 1'b0;
  logic signed [13:0] g_i        = '0;
  logic signed [13:0] g_q        = '0;
  logic signed [15:0] y_i        = '0;
  logic signed [15:0] y_q        = '0;
  logic signed [15:0] p_i        = '0;
  logic signed [15:0] p_q        = '0;
  logic signed [16:0] e_i        = '0;
  logic signed [16:0] e_q        = '0;
  logic [4:0]         step_gain  = 5'd20;
  logic [4:0]         step_corr  = 5'd18;
  logic               corr_write = 1'b0;
  logic [31:0]        corr_wdata = '0;
  logic [3:0]         corr_wstrb = '0;
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [13:0] gain_new_i;
  logic signed [13:0] gain_new_q;
  logic               held_update;

  gain_update dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .valid_p5    (valid_p5),
    .valid_p6    (valid_p6),
    .valid_p8    (valid_p8),
    .valid_p9    (valid_p9),
    .update      (update),
    .g_i         (g_i),
    .g_q         (g_q),
    .y_i         (y_i),
    .y_q         (y_q),
    .p_i         (p_i),
    .p_q         (p_q),
    .e_i         (e_i),
    .e_q         (e_q),
    .step_gain   (step_gain),
    .step_corr   (step_corr),
    .corr_write  (corr_write),
    .corr_wdata  (corr_wdata),
    .corr_wstrb  (corr_wstrb),
    .c_i         (c_i),
    .c_q         (c_q),
    .gain_new_i  (gain_new_i),
    .gain_new_q  (gain_new_q),
    .held_update (held_update)
  );

  always #1 clk_core = ~clk_core;

  tone_t  flight[$];
  longint corr_i;
  longint corr_q;
  bit     held;
  longint held_i;
  longint held_q;
  int     errors = 0;
  int     tones  = 0;
  int     cases  = 0;
  int     hits[string];

  // ---------------------------------------------------------------------------
  // Stimulus values
  // ---------------------------------------------------------------------------

  function automatic void count(string name, bit hit);
    if (hit)
      hits[name] = hits.exists(name) ? hits[name] + 1 : 1;
  endfunction

  function automatic longint random_value(int width);
    return longint'(signed'(32'($urandom) <<< (32 - width))) >>> (32 - width);
  endfunction

  // half the values from the ends and the middle of the range
  function automatic longint pick(int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    case ($urandom_range(0, 11))
      0:       return -top - 1;
      1:       return top;
      2:       return -1;
      3:       return 0;
      4:       return 1;
      5:       return random_value(4);
      default: return random_value(width);
    endcase
  endfunction

  function automatic tone_t new_tone(int now);
    tone_t tone;
    tone.start     = now;
    tone.update    = $urandom_range(0, 7) != 0;
    tone.discarded = 0;
    tone.g_i       = pick(14);
    tone.g_q       = pick(14);
    tone.y_i       = pick(16);
    tone.y_q       = pick(16);
    tone.p_i       = pick(16);
    tone.p_q       = pick(16);
    tone.e_i       = pick(17);
    tone.e_q       = pick(17);
    return tone;
  endfunction

  function automatic void check(string name, longint actual, longint expected);
    if (actual != expected) begin
      errors++;
      if (errors < 10)
        $error("%0t: %s = %0d, expected %0d", $time, name, actual, expected);
    end
  endfunction

  function automatic longint byte_merge(longint old_value, logic [15:0] data, logic [1:0] strobe);
    logic [15:0] merged;
    merged = 16'(old_value);
    if (strobe[0])
      merged[7:0] = data[7:0];
    if (strobe[1])
      merged[15:8] = data[15:8];
    return longint'(signed'(merged));
  endfunction

  // ---------------------------------------------------------------------------
  // Model of one cycle
  // ---------------------------------------------------------------------------

  // Updates follow the transaction order of the interface: a tone reads C,
  // then applies the held update, and its own update is held until the next
  // tone has read C. A write comes after the read of a tone in P5 in the
  // same cycle. It sets C, empties H and voids tones in P5 to P9.
  task automatic model_cycle(int now, int reader, int updater);
    longint dc_i;
    longint dc_q;
    int     sg;
    int     sc;

    if (!rst_n) begin
      corr_i = 16'sh4000;
      corr_q = 0;
      held   = 0;
      flight.delete();
      return;
    end

    if (updater >= 0) begin
      sg = int'(step_gain);
      sc = int'(step_corr);
      dc_i = 0;
      dc_q = 0;
      flight[updater].gain_i = flight[updater].g_i;
      flight[updater].gain_q = flight[updater].g_q;
      if (flight[updater].update) begin
        longint gain_dot_i;
        longint gain_dot_q;
        gain_dot_i = flight[updater].e_i * flight[updater].p_i + flight[updater].e_q * flight[updater].p_q;
        gain_dot_q = flight[updater].e_q * flight[updater].p_i - flight[updater].e_i * flight[updater].p_q;
        flight[updater].gain_i = sat(flight[updater].g_i - rnd(gain_dot_i, sg), 14);
        flight[updater].gain_q = sat(flight[updater].g_q - rnd(gain_dot_q, sg), 14);
        dc_i = rnd(flight[updater].e_i * flight[updater].y_i + flight[updater].e_q * flight[updater].y_q, sc);
        dc_q = rnd(flight[updater].e_q * flight[updater].y_i - flight[updater].e_i * flight[updater].y_q, sc);
        count("g'i high", flight[updater].g_i - rnd(gain_dot_i, sg) > 8191);
        count("g'i low", flight[updater].g_i - rnd(gain_dot_i, sg) < -8192);
        count("g'q high", flight[updater].g_q - rnd(gain_dot_q, sg) > 8191);
        count("g'q low", flight[updater].g_q - rnd(gain_dot_q, sg) < -8192);
        count("g' half", sg > 0 && (gain_dot_i & ((longint'(1) << sg) - 1)) == (longint'(1) << (sg - 1)));
        count("Dc half", sc > 0 && (dc_i != 0) && ((flight[updater].e_i * flight[updater].y_i + flight[updater].e_q * flight[updater].y_q)
                          & ((longint'(1) << sc) - 1)) == (longint'(1) << (sc - 1)));
        count($sformatf("sg %0d", sg), 1);
        count($sformatf("sc %0d", sc), 1);
      end
    end

    // A tone in P5 reads C and applies H before a write in the same cycle
    if (reader >= 0 && held) begin
      corr_i = sat(corr_i - held_i, 16);
      corr_q = sat(corr_q - held_q, 16);
      held   = 0;
      count("held applied", 1);
      count("write on held", corr_write && corr_wstrb != 4'hf);
    end

    if (updater >= 0 && !flight[updater].discarded) begin
      count("c_i high", corr_i - dc_i > 32767);
      count("c_i low", corr_i - dc_i < -32768);
      count("c_q high", corr_q - dc_q > 32767);
      count("c_q low", corr_q - dc_q < -32768);
      if (reader >= 0) begin
        corr_i = sat(corr_i - dc_i, 16);
        corr_q = sat(corr_q - dc_q, 16);
        count("applied at P9", 1);
        count("write on P9", corr_write && corr_wstrb != 4'hf);
      end else begin
        held   = 1;
        held_i = dc_i;
        held_q = dc_q;
        count("held", 1);
      end
    end

    if (corr_write) begin
      foreach (flight[index])
        if (now - flight[index].start >= 5 && now - flight[index].start <= 9) begin
          flight[index].discarded = 1;
          count($sformatf("write at P%0d", now - flight[index].start), 1);
        end
      corr_i = byte_merge(corr_i, corr_wdata[15:0], corr_wstrb[1:0]);
      corr_q = byte_merge(corr_q, corr_wdata[31:16], corr_wstrb[3:2]);
      held   = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Partial writes of CORR on an update
  // ---------------------------------------------------------------------------

  // Sync tones at g = 1.0 (p = y), run with sg = 16 and sc = 8. Tone 0 is
  // x = (8192, 8582) on the pilot (8192, 8192) at c = 1.0, whose update takes
  // CORR Q to 0xcf40.
  localparam longint TONE_Y_I [6] = '{8192, -8192, 8192, -8192, 8192, -8192};
  localparam longint TONE_Y_Q [6] = '{8582, 8192, -8192, -8192, 8192, 8192};
  localparam longint TONE_E_I [6] = '{0, 60, -70, 80, -45, 55};
  localparam longint TONE_E_Q [6] = '{390, -90, -50, 40, 75, 65};

  function automatic void check_word(string name, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $error("%0t: %s = 0x%h, expected 0x%h", $time, name, actual, expected);
    end
  endfunction

  // The expected values come from the transaction order alone: every tone
  // reads C, applies H and leaves its own update in H, and the write follows
  // the read of the tone in whose P5 it lands.
  task automatic partial_write(input string name, input int tone_count, input int spacing, input int write_tone,
                               input logic [3:0] strobe, input logic [31:0] data, output logic [31:0] corr_word);
    longint model_i;
    longint model_q;
    bit     model_held;
    longint model_held_i;
    longint model_held_q;
    longint read_i [6];
    longint read_q [6];
    int     first;
    int     last;
    int     write_cycle;
    int     errors_before;

    // transaction model, after CORR written 0x00004000
    model_i    = 16'sh4000;
    model_q    = 0;
    model_held = 0;
    for (int tone = 0; tone < tone_count; tone++) begin
      read_i[tone] = model_i;
      read_q[tone] = model_q;
      if (model_held) begin
        model_i = sat(model_i - model_held_i, 16);
        model_q = sat(model_q - model_held_q, 16);
      end
      model_held   = 1;
      model_held_i = rnd(TONE_E_I[tone] * TONE_Y_I[tone] + TONE_E_Q[tone] * TONE_Y_Q[tone], 8);
      model_held_q = rnd(TONE_E_Q[tone] * TONE_Y_I[tone] - TONE_E_I[tone] * TONE_Y_Q[tone], 8);
      if (tone == write_tone) begin
        model_i    = byte_merge(model_i, data[15:0], strobe[1:0]);
        model_q    = byte_merge(model_q, data[31:16], strobe[3:2]);
        model_held = 0;
      end
    end

    // reset
    errors_before = errors;
    @(negedge clk_core);
    rst_n      = 1'b0;
    corr_write = 1'b0;
    valid_p5   = 1'b0;
    valid_p6   = 1'b0;
    valid_p8   = 1'b0;
    valid_p9   = 1'b0;
    step_gain  = 5'd16;
    step_corr  = 5'd8;
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;

    // CORR written 0x00004000 in cycle 0, tones from cycle 2
    first       = 2;
    last        = first + (tone_count - 1) * spacing + 11;
    write_cycle = first + write_tone * spacing + 5;
    for (int now = 0; now <= last; now++) begin
      if (now > 0)
        @(negedge clk_core);
      valid_p5   = 1'b0;
      valid_p6   = 1'b0;
      valid_p8   = 1'b0;
      valid_p9   = 1'b0;
      update     = 1'b0;
      corr_write = now == 0 || now == write_cycle;
      corr_wdata = (now == 0) ? 32'h00004000 : data;
      corr_wstrb = (now == 0) ? 4'hf : strobe;
      for (int tone = 0; tone < tone_count; tone++) begin
        int stage;
        stage = now - first - tone * spacing;
        if (stage >= 3 && stage <= 6) begin
          g_i = 14'sh1000;
          g_q = 14'sh0000;
        end
        if (stage == 5) begin
          check($sformatf("%s: tone %0d reads c_i", name, tone), c_i, read_i[tone]);
          check($sformatf("%s: tone %0d reads c_q", name, tone), c_q, read_q[tone]);
        end
        if (stage == 8) begin
          update = 1'b1;
          y_i    = 16'(TONE_Y_I[tone]);
          y_q    = 16'(TONE_Y_Q[tone]);
          p_i    = 16'(TONE_Y_I[tone]);
          p_q    = 16'(TONE_Y_Q[tone]);
          e_i    = 17'(TONE_E_I[tone]);
          e_q    = 17'(TONE_E_Q[tone]);
        end
        valid_p5 |= stage == 5;
        valid_p6 |= stage == 6;
        valid_p8 |= stage == 8;
        valid_p9 |= stage == 9;
      end
    end

    // CORR read after the line drains
    check($sformatf("%s: CORR I", name), c_i, model_i);
    check($sformatf("%s: CORR Q", name), c_q, model_q);
    check($sformatf("%s: held_update", name), held_update, model_held);
    corr_word  = {c_q, c_i};
    corr_write = 1'b0;
    cases++;
    if (errors != errors_before)
      $display("gain_update: %s, mismatches %0d", name, errors - errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    int next_start;
    int reset_left;
    int phase_cycles;
    bit was_reset;
    logic [31:0] corr_word;

    // held update, written in the next tone's P5
    partial_write("held, wstrb 0011", 2, 10, 1, 4'b0011, 32'h123449e9, corr_word);
    check_word("held, wstrb 0011: CORR", corr_word, 32'hcf4049e9);
    partial_write("held, wstrb 1100", 2, 10, 1, 4'b1100, 32'h123449e9, corr_word);
    check_word("held, wstrb 1100: CORR", corr_word, 32'h12340cee);

    // full rate, written in the P9 of tone k - 1 and the P5 of tone k
    for (int tone = 1; tone < 6; tone++) begin
      partial_write($sformatf("full rate, tone %0d, wstrb 0011", tone), 6, 4, tone, 4'b0011, 32'h123449e9, corr_word);
      partial_write($sformatf("full rate, tone %0d, wstrb 1100", tone), 6, 4, tone, 4'b1100, 32'h123449e9, corr_word);
      partial_write($sformatf("full rate, tone %0d, wstrb 1111", tone), 6, 4, tone, 4'b1111, 32'h123449e9, corr_word);
    end
    $display("gain_update: %0d partial write cases, %0d mismatches", cases, errors);

    next_start   = 4;
    reset_left   = 3;
    phase_cycles = 400000;
    was_reset    = 1;

    for (int now = 0; now < phase_cycles; now++) begin
      int reader;
      int updater;
      @(negedge clk_core);

      // registered outputs of the previous cycle
      if (now > 3) begin
        check("c_i", c_i, corr_i);
        check("c_q", c_q, corr_q);
        check("held_update", held_update, held);
        foreach (flight[index])
          if (now - flight[index].start >= 10 && now - flight[index].start <= 13) begin
            check("gain_new_i", gain_new_i, flight[index].gain_i);
            check("gain_new_q", gain_new_q, flight[index].gain_q);
          end
      end
      while (flight.size() > 0 && now - flight[0].start > 13)
        void'(flight.pop_front());

      // resets of one to three cycles, at random and in mid-traffic
      if (reset_left == 0 && $urandom_range(0, 4999) == 0)
        reset_left = $urandom_range(1, 3);
      rst_n = reset_left == 0;
      if (reset_left > 0) begin
        reset_left--;
        flight.delete();
        next_start = now + 1 + $urandom_range(0, 3);
      end

      // a new tone four or more cycles after the last
      if (rst_n && now >= next_start) begin
        flight.push_back(new_tone(now));
        tones++;
        next_start = now + (($urandom_range(0, 2) == 0) ? $urandom_range(5, 20) : 4);
      end

      // stage valids and inputs, random outside their cycles
      reader   = -1;
      updater  = -1;
      valid_p5 = 1'b0;
      valid_p6 = 1'b0;
      valid_p8 = 1'b0;
      valid_p9 = 1'b0;
      update   = 1'($urandom);
      g_i      = 14'(random_value(14));
      g_q      = 14'(random_value(14));
      y_i      = 16'(random_value(16));
      y_q      = 16'(random_value(16));
      p_i      = 16'(random_value(16));
      p_q      = 16'(random_value(16));
      e_i      = 17'(random_value(17));
      e_q      = 17'(random_value(17));
      foreach (flight[index]) begin
        int stage;
        stage = now - flight[index].start;
        if (stage >= 3 && stage <= 6) begin
          g_i = 14'(flight[index].g_i);
          g_q = 14'(flight[index].g_q);
        end
        if (stage == 8) begin
          update = flight[index].update;
          y_i    = 16'(flight[index].y_i);
          y_q    = 16'(flight[index].y_q);
          p_i    = 16'(flight[index].p_i);
          p_q    = 16'(flight[index].p_q);
          e_i    = 17'(flight[index].e_i);
          e_q    = 17'(flight[index].e_q);
        end
        valid_p5 |= stage == 5;
        valid_p6 |= stage == 6;
        valid_p8 |= stage == 8;
        valid_p9 |= stage == 9;
        if (stage == 5)
          reader = index;
        if (stage == 9)
          updater = index;
      end
      if (reader >= 0) begin
        count("c ++", corr_i >= 0 && corr_q >= 0);
        count("c -+", corr_i < 0 && corr_q >= 0);
        count("c --", corr_i < 0 && corr_q < 0);
        count("c +-", corr_i >= 0 && corr_q < 0);
      end

      // register writes, also in the first cycle after a reset
      corr_write = rst_n && ($urandom_range(0, 39) == 0 || (was_reset && $urandom_range(0, 1) == 0));
      count("reset", !rst_n);
      count("write after reset", corr_write && was_reset);
      was_reset = !rst_n;
      corr_wdata = $urandom;
      corr_wstrb = ($urandom_range(0, 1) == 0) ? 4'hf : 4'($urandom);
      if ($urandom_range(0, 199) == 0) begin
        step_gain = 5'($urandom);
        step_corr = 5'($urandom);
      end

      model_cycle(now, reader, updater);
    end

    $display("gain_update: %0d tones", tones);
    foreach (hits[name])
      $display("gain_update: %-14s %0d", name, hits[name]);
    if (hits.size() != 90) begin
      errors++;
      $error("a directed case was not reached (%0d kinds)", hits.size());
    end
    if (errors != 0)
      $fatal(1, "gain_update: FAIL, %0d mismatches", errors);
    $display("gain_update: PASS");
    $finish;
  end

endmodule
