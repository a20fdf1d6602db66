// ===========================================================================
// ruston_slc_tb.sv: self-checking top-level testbench
// ===========================================================================

module ruston_slc_tb;

  import slc_model_pkg::*;

  // -------------------------------------------------------------------------
  // Run options
  // -------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;

  localparam int LOG_DEPTH       = 40;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int AXI_TIMEOUT     = 2000;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;

  logic         eq_valid;
  logic         eq_ready;
  logic [1:0]   eq_keep;
  logic [95:0]  eq_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [1:0]   dec_keep;
  logic [63:0]  dec_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [3:0]   rpt_keep;
  logic [2:0]   rpt_line;
  logic [47:0]  rpt_tone;
  logic [63:0]  rpt_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [18:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [18:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  ruston_slc dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_keep     (eq_keep),
    .eq_data     (eq_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_keep    (dec_keep),
    .dec_data    (dec_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_keep    (rpt_keep),
    .rpt_line    (rpt_line),
    .rpt_tone    (rpt_tone),
    .rpt_data    (rpt_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  // clk_cfg rises with every second rising edge of clk_core
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  longint cycle = 0;
  int     core_low_cycles = 0;
  int     core_high_cycles = 0;
  int     cfg_low_cycles = 0;
  int     cfg_high_cycles = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n === 1'b1) begin
      core_low_cycles  <= 0;
      core_high_cycles <= core_high_cycles + 1;
    end
    else begin
      core_low_cycles  <= core_low_cycles + 1;
      core_high_cycles <= 0;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b1) begin
      cfg_low_cycles  <= 0;
      cfg_high_cycles <= cfg_high_cycles + 1;
    end
    else begin
      cfg_low_cycles  <= cfg_low_cycles + 1;
      cfg_high_cycles <= 0;
    end
  end

  // -------------------------------------------------------------------------
  // Error reporting and random numbers
  // -------------------------------------------------------------------------

  int errors = 0;
  bit checking = 1'b0;
  bit core_reset_seen = 1'b0;
  int trace_line = -1;
  bit trace_axi = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
  endfunction

  longint unsigned prng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[47:16];
  endfunction

  // Uniform in [low, high]
  function automatic int urange(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return urange(0, 99) < percent;
  endfunction

  // -------------------------------------------------------------------------
  // Port gates
  // -------------------------------------------------------------------------

  // Every valid and ready of a domain is 0 at each of its edges from 0.6 ns
  // (clk_core) or 0.7 ns (clk_cfg) after its reset port falls while the port
  // is low, since the port gates close without waiting for a clock edge.
  realtime core_fall_time = 0.0;
  realtime cfg_fall_time  = 0.0;
  bit      core_fall_seen = 1'b0;
  bit      cfg_fall_seen  = 1'b0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
  end

  always @(negedge rst_cfg_n) begin
    cfg_fall_time = $realtime;
    cfg_fall_seen = 1'b1;
  end

  always @(posedge clk_core) begin
    if (checking && core_fall_seen && rst_core_n === 1'b0 && $realtime - core_fall_time >= 0.6 &&
        (eq_ready !== 1'b0 || dec_valid !== 1'b0 || rpt_valid !== 1'b0))
      fail($sformatf("eq_ready %b dec_valid %b rpt_valid %b %.3f ns after rst_core_n fell",
                     eq_ready, dec_valid, rpt_valid, $realtime - core_fall_time));
  end

  always @(posedge clk_cfg) begin
    if (checking && cfg_fall_seen && rst_cfg_n === 1'b0 && $realtime - cfg_fall_time >= 0.7 &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
         axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b %.3f ns after rst_cfg_n fell",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                     $realtime - cfg_fall_time));
  end

  // -------------------------------------------------------------------------
  // Reference model and scoreboard
  // -------------------------------------------------------------------------

  slc_model model;

  typedef struct {
    int           tone;
    bit           sync;
    logic [31:0]  gain_before;
    logic [31:0]  gain_after;
    logic [15:0]  history_before;
    bit           history_known;
  } log_entry_t;

  logic [31:0]  dec_expected [LINES][$];
  logic [27:0]  rpt_expected [LINES][$];
  log_entry_t   tone_log     [LINES][$];
  bit           uncertain    [LINES][int];
  longint       dec_times    [LINES][$];
  longint       rpt_times    [LINES][$];
  int           tones_sent   [LINES];
  int           syncs_sent   [LINES];
  int           decisions_seen [LINES];
  int           samples_seen [LINES];
  int           dropped_tones = 0;

  // Orders in which the tones of a line can meet a STEP write
  class pilot_order;
    slc_line_model state;
    bit            switched;
    int            first_new;
    logic [31:0]   decisions [$];
    logic [27:0]   samples [$];
  endclass

  pilot_order   pilot_orders   [LINES][$];
  bit           pilot_tracked  [LINES];
  bit           pilot_open     [LINES];
  bit           pilot_mismatch [LINES];
  longint       pilot_response [LINES];
  logic [31:0]  pilot_data     [LINES];
  logic [3:0]   pilot_strobe   [LINES];
  int           pilot_window   [LINES];
  bit           pilot_tones    [LINES][int];
  bit           pilot_saw_sync [LINES];
  bit           pilot_saw_data [LINES];
  int           pilot_edge_windows = 0;

  function automatic void accept_tone(logic [47:0] slot);
    int           line;
    int           tone;
    bit           sync;
    tone_result_t result;
    log_entry_t   entry;
    line = int'(slot[46:44]);
    tone = int'(slot[43:32]);
    sync = slot[47];
    if (!model.lines[line].gain_defined(tone))
      fail($sformatf("bench: line %0d tone %0d uses a gain word that was never written", line, tone));
    if (uncertain[line].exists(tone))
      fail($sformatf("bench: line %0d tone %0d uses a word not resolved after a reset", line, tone));
    if (pilot_tracked[line]) begin
      pilot_accept(line, slot);
      tones_sent[line]++;
      if (sync)
        syncs_sent[line]++;
      return;
    end
    entry.history_known = model.lines[line].history_known[tone] == 2'b11;
    result = model.lines[line].process(sync, tone, slot[15:0], slot[31:16]);
    dec_expected[line].push_back(result.decision);
    if (result.has_sample)
      rpt_expected[line].push_back(result.sample);
    entry.tone           = tone;
    entry.sync           = sync;
    entry.gain_before    = result.gain_before;
    entry.gain_after     = result.gain_after;
    entry.history_before = result.history_before;
    tone_log[line].push_back(entry);
    if (tone_log[line].size() > LOG_DEPTH)
      void'(tone_log[line].pop_front());
    tones_sent[line]++;
    if (sync)
      syncs_sent[line]++;
  endfunction

  function automatic int outputs_pending();
    int count;
    count = 0;
    for (int k = 0; k < LINES; k++)
      count += dec_expected[k].size() + rpt_expected[k].size() + pilot_pending(k);
    return count;
  endfunction

  function automatic int pilot_pending(int line);
    if (!pilot_tracked[line])
      return 0;
    return pilot_orders[line][0].decisions.size() + pilot_orders[line][0].samples.size();
  endfunction

  function automatic slc_line_model copy_line(slc_line_model source);
    slc_line_model copy;
    copy = new(source.line);
    copy.copy_registers(source);
    copy.gain          = source.gain;
    copy.gain_known    = source.gain_known;
    copy.history       = source.history;
    copy.history_known = source.history_known;
    return copy;
  endfunction

  // From a STEP write until its line is resolved, the line's tones run on copies
  // of the line model, one for each tone at which the write can take effect. A
  // copy is dropped when an output disagrees with it.
  function automatic void pilot_arm(int line, logic [31:0] data, logic [3:0] strobe);
    pilot_order order;
    if (!pilot_tracked[line]) begin
      order = new();
      order.state = copy_line(model.lines[line]);
      pilot_orders[line].delete();
      pilot_orders[line].push_back(order);
      pilot_tones[line].delete();
      pilot_tracked[line]  = 1'b1;
      pilot_mismatch[line] = 1'b0;
    end
    pilot_close(line);
    foreach (pilot_orders[line][n]) begin
      pilot_orders[line][n].switched  = 1'b0;
      pilot_orders[line][n].first_new = -1;
    end
    pilot_open[line]     = 1'b1;
    pilot_response[line] = -1;
    pilot_data[line]     = data;
    pilot_strobe[line]   = strobe;
    pilot_window[line]   = 0;
    pilot_saw_sync[line] = 1'b0;
    pilot_saw_data[line] = 1'b0;
  endfunction

  // Once the write is answered, every later tone takes it
  function automatic void pilot_close(int line);
    if (!pilot_open[line])
      return;
    foreach (pilot_orders[line][n])
      if (!pilot_orders[line][n].switched) begin
        pilot_orders[line][n].state.write_register(1, pilot_data[line], pilot_strobe[line]);
        pilot_orders[line][n].switched  = 1'b1;
        pilot_orders[line][n].first_new = pilot_window[line];
      end
    pilot_open[line] = 1'b0;
    if (pilot_saw_sync[line] && pilot_saw_data[line])
      pilot_edge_windows++;
  endfunction

  function automatic void pilot_accept(int line, logic [47:0] slot);
    int           count;
    pilot_order   order;
    tone_result_t result;
    if (pilot_open[line] && pilot_response[line] >= 0 && cycle > pilot_response[line])
      pilot_close(line);

    // Each order still on the old value forks here
    if (pilot_open[line]) begin
      pilot_saw_sync[line] |= slot[47];
      pilot_saw_data[line] |= !slot[47];
      count = pilot_orders[line].size();
      for (int n = 0; n < count; n++)
        if (!pilot_orders[line][n].switched) begin
          order = new();
          order.state = copy_line(pilot_orders[line][n].state);
          order.state.write_register(1, pilot_data[line], pilot_strobe[line]);
          order.switched  = 1'b1;
          order.first_new = pilot_window[line];
          order.decisions = pilot_orders[line][n].decisions;
          order.samples   = pilot_orders[line][n].samples;
          pilot_orders[line].push_back(order);
        end
    end

    foreach (pilot_orders[line][n]) begin
      result = pilot_orders[line][n].state.process(slot[47], int'(slot[43:32]), slot[15:0], slot[31:16]);
      pilot_orders[line][n].decisions.push_back(result.decision);
      if (result.has_sample)
        pilot_orders[line][n].samples.push_back(result.sample);
    end
    pilot_window[line]++;
    pilot_tones[line][int'(slot[43:32])] = 1'b1;
  endfunction

  function automatic void pilot_decision(int line, logic [31:0] word);
    pilot_order  kept [$];
    logic [31:0] expected;
    if (pilot_orders[line][0].decisions.size() == 0) begin
      fail($sformatf("unexpected decision %h on line %0d", word, line));
      return;
    end
    expected = pilot_orders[line][0].decisions[0];
    foreach (pilot_orders[line][n])
      if (pilot_orders[line][n].decisions.pop_front() === word)
        kept.push_back(pilot_orders[line][n]);
    if (kept.size() > 0) begin
      pilot_orders[line] = kept;
    end
    else if (!pilot_mismatch[line]) begin
      fail($sformatf("line %0d decision %h fits no order of the STEP write and the tones in flight, expected %h (tone %0d)",
                     line, word, expected, expected[23:12]));
      pilot_mismatch[line] = 1'b1;
    end
  endfunction

  function automatic void pilot_sample(int line, logic [27:0] sample);
    pilot_order  kept [$];
    logic [27:0] expected;
    if (pilot_orders[line][0].samples.size() == 0) begin
      fail($sformatf("unexpected report sample %h on line %0d", sample, line));
      return;
    end
    expected = pilot_orders[line][0].samples[0];
    foreach (pilot_orders[line][n])
      if (pilot_orders[line][n].samples.pop_front() === sample)
        kept.push_back(pilot_orders[line][n]);
    if (kept.size() > 0) begin
      pilot_orders[line] = kept;
    end
    else if (!pilot_mismatch[line]) begin
      fail($sformatf("line %0d sample of tone %0d error %h fits no order of the STEP write and the tones in flight, expected tone %0d error %h",
                     line, sample[27:16], sample[15:0], expected[27:16], expected[15:0]));
      pilot_mismatch[line] = 1'b1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Equalizer stream driver
  // -------------------------------------------------------------------------

  typedef struct {
    logic [1:0]   keep;
    logic [47:0]  slot0;
    logic [47:0]  slot1;
    int           gap;
  } beat_t;

  beat_t  beats [$];
  beat_t  eq_current;
  bit     eq_holding = 1'b0;
  bit     eq_moving = 1'b0;
  longint eq_accept_count = 0;
  longint eq_stall_cycles = 0;
  longint eq_first_ready_after_reset = -1;

  initial begin
    eq_valid = 1'b0;
    eq_keep  = '0;
    eq_data  = '0;
    forever begin
      @(negedge clk_core);
      if (eq_moving) begin
        if (trace_line >= 0)
          $display("trace cycle %0d accept keep %b lines %0d %0d tones %0d %0d", cycle, eq_current.keep,
                   eq_current.slot0[46:44], eq_current.slot1[46:44], eq_current.slot0[43:32], eq_current.slot1[43:32]);
        if (eq_current.keep[0])
          accept_tone(eq_current.slot0);
        if (eq_current.keep[1])
          accept_tone(eq_current.slot1);
        eq_accept_count++;
        eq_holding = 1'b0;
      end

      if (!eq_holding && beats.size() > 0) begin
        if (beats[0].gap > 0) begin
          beats[0].gap--;
        end
        else begin
          eq_current = beats.pop_front();
          eq_holding = 1'b1;
        end
      end

      eq_valid = eq_holding;
      eq_keep  = eq_holding ? eq_current.keep : 2'b00;
      eq_data  = {eq_current.slot1, eq_current.slot0};
      eq_moving = eq_holding && (eq_ready === 1'b1);
      if (eq_holding && !eq_moving)
        eq_stall_cycles++;

      // No acceptance while the core domain is in reset and for four cycles after
      if (checking && eq_ready === 1'b1 &&
          (core_low_cycles >= 3 || (rst_core_n === 1'b1 && core_reset_seen && core_high_cycles <= 4)))
        fail($sformatf("eq_ready is 1 in the core reset or within four cycles after it (%0d cycles low, %0d high)",
                       core_low_cycles, core_high_cycles));
      if (checking && core_reset_seen && eq_ready === 1'b1 && eq_first_ready_after_reset < 0)
        eq_first_ready_after_reset = core_high_cycles;
    end
  end

  function automatic logic [47:0] make_slot(int line, int tone, bit sync, logic [15:0] x_i, logic [15:0] x_q);
    return {sync, 3'(line), 12'(tone), x_q, x_i};
  endfunction

  function automatic void push_beat(logic [1:0] keep, logic [47:0] slot0, logic [47:0] slot1, int gap);
    beat_t beat;
    beat.keep  = keep;
    beat.slot0 = slot0;
    beat.slot1 = slot1;
    beat.gap   = gap;
    beats.push_back(beat);
  endfunction

  // -------------------------------------------------------------------------
  // Decision and report monitors
  // -------------------------------------------------------------------------

  localparam int READY_ON     = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF    = 2;

  int          dec_ready_mode = READY_ON;
  int          rpt_ready_mode = READY_ON;
  bit          core_reset_window = 1'b0;
  bit          dec_pending = 1'b0;
  logic [1:0]  dec_keep_held;
  logic [63:0] dec_data_held;
  bit          rpt_pending = 1'b0;
  logic [3:0]  rpt_keep_held;
  logic [2:0]  rpt_line_held;
  logic [47:0] rpt_tone_held;
  logic [63:0] rpt_data_held;

  initial begin : decision_monitor
    int  left;
    bit  state;
    left  = 0;
    state = 1'b1;
    dec_ready = 1'b0;
    forever begin
      @(negedge clk_core);
      if (left == 0) begin
        state = !state;
        left  = urange(1, 40);
      end
      left--;
      case (dec_ready_mode)
        READY_ON:     dec_ready = 1'b1;
        READY_RANDOM: dec_ready = state;
        default:      dec_ready = 1'b0;
      endcase

      if (checking && !core_reset_window && dec_pending) begin
        if (dec_valid !== 1'b1 || dec_keep !== dec_keep_held)
          fail("decision beat withdrawn or changed before it moved");
        for (int j = 0; j < 2; j++)
          if (dec_keep_held[j] && dec_data[32*j +: 32] !== dec_data_held[32*j +: 32])
            fail("decision word changed before it moved");
      end
      dec_pending   = checking && dec_valid === 1'b1 && !dec_ready;
      dec_keep_held = dec_keep;
      dec_data_held = dec_data;

      if (checking && dec_valid === 1'b1 && dec_ready)
        check_decision_beat();
    end
  end

  logic [31:0] dec_alternative [LINES];
  bit          dec_alternative_armed [LINES];
  int          alternative_taken [LINES];
  int          write_outcomes [2];
  int          corr_outcomes [2];

  function automatic void check_decision_beat();
    logic [31:0] word;
    logic [31:0] expected;
    int          line;
    if (dec_keep === 2'b00 || $isunknown(dec_keep)) begin
      fail($sformatf("decision beat with dec_keep %b", dec_keep));
      return;
    end
    if (dec_keep == 2'b11 && dec_data[58:57] !== dec_data[26:25])
      fail($sformatf("decision slots of one beat from lines %0d and %0d", dec_data[26:24], dec_data[58:56]));
    for (int j = 0; j < 2; j++) begin
      if (!dec_keep[j])
        continue;
      word = dec_data[32*j +: 32];
      if ($isunknown(word)) begin
        fail($sformatf("decision word in slot %0d is unknown", j));
        continue;
      end
      line = int'(word[26:24]);
      if (line % 2 != j)
        fail($sformatf("decision of line %0d in slot %0d", line, j));
      if (pilot_tracked[line] && dec_expected[line].size() == 0) begin
        pilot_decision(line, word);
        decisions_seen[line]++;
        continue;
      end
      if (dec_expected[line].size() == 0) begin
        fail($sformatf("unexpected decision %h on line %0d", word, line));
        continue;
      end
      expected = dec_expected[line].pop_front();
      if (dec_alternative_armed[line] && expected[23:12] == dec_alternative[line][23:12] && alternative_taken[line] < 0) begin
        if (word === expected)
          alternative_taken[line] = 0;
        else if (word === dec_alternative[line])
          alternative_taken[line] = 1;
        else
          fail($sformatf("line %0d decision %h, expected %h or %h (tone %0d)", line, word, expected,
                         dec_alternative[line], expected[23:12]));
        if (word === expected && word === dec_alternative[line])
          alternative_taken[line] = 2;
      end
      else if (word !== expected)
        fail($sformatf("line %0d decision %h, expected %h (tone %0d)", line, word, expected, expected[23:12]));
      dec_times[line].push_back(cycle);
      decisions_seen[line]++;
      if (trace_line == line)
        $display("trace cycle %0d line %0d tone %0d sync %b decision %h", cycle, line, word[23:12], word[27], word[11:0]);
    end
  endfunction

  initial begin : report_monitor
    int  left;
    bit  state;
    left  = 0;
    state = 1'b1;
    rpt_ready = 1'b0;
    forever begin
      @(negedge clk_core);
      if (left == 0) begin
        state = !state;
        left  = urange(1, 40);
      end
      left--;
      case (rpt_ready_mode)
        READY_ON:     rpt_ready = 1'b1;
        READY_RANDOM: rpt_ready = state;
        default:      rpt_ready = 1'b0;
      endcase

      if (checking && !core_reset_window && rpt_pending) begin
        if (rpt_valid !== 1'b1 || rpt_keep !== rpt_keep_held || rpt_line !== rpt_line_held)
          fail("report beat withdrawn or changed before it moved");
        for (int j = 0; j < 4; j++)
          if (rpt_keep_held[j] && (rpt_tone[12*j +: 12] !== rpt_tone_held[12*j +: 12] ||
                                   rpt_data[16*j +: 16] !== rpt_data_held[16*j +: 16]))
            fail("report sample changed before it moved");
      end
      rpt_pending   = checking && rpt_valid === 1'b1 && !rpt_ready;
      rpt_keep_held = rpt_keep;
      rpt_line_held = rpt_line;
      rpt_tone_held = rpt_tone;
      rpt_data_held = rpt_data;

      if (checking && rpt_valid === 1'b1 && rpt_ready)
        check_report_beat();
    end
  end

  function automatic void check_report_beat();
    logic [27:0] sample;
    logic [27:0] expected;
    int          line;
    if (!(rpt_keep === 4'b0001 || rpt_keep === 4'b0011 || rpt_keep === 4'b0111 || rpt_keep === 4'b1111)) begin
      fail($sformatf("report beat with rpt_keep %b", rpt_keep));
      return;
    end
    if ($isunknown(rpt_line)) begin
      fail("report beat with an unknown line");
      return;
    end
    line = int'(rpt_line);
    for (int j = 0; j < 4; j++) begin
      if (!rpt_keep[j])
        continue;
      sample = {rpt_tone[12*j +: 12], rpt_data[16*j +: 16]};
      if (pilot_tracked[line] && rpt_expected[line].size() == 0) begin
        pilot_sample(line, sample);
        samples_seen[line]++;
        continue;
      end
      if (rpt_expected[line].size() == 0) begin
        fail($sformatf("unexpected report sample %h on line %0d", sample, line));
        continue;
      end
      expected = rpt_expected[line].pop_front();
      if (sample !== expected)
        fail($sformatf("line %0d sample %0d: tone %0d error %h, expected tone %0d error %h",
                       line, j, sample[27:16], sample[15:0], expected[27:16], expected[15:0]));
      rpt_times[line].push_back(cycle);
      samples_seen[line]++;
      if (trace_line == line)
        $display("trace cycle %0d line %0d sample %0d tone %0d error %h", cycle, line, j, sample[27:16], sample[15:0]);
    end
  endfunction

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  // One clk_cfg cycle, ending in the middle of the cycle where no clock has an edge
  task automatic cfg_tick();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  // Requests from the test procedures
  bit          write_posted = 1'b0;
  bit          write_finished = 1'b0;
  logic [18:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_aw_delay;
  int          write_w_delay;
  int          write_status;
  bit          read_posted = 1'b0;
  bit          read_finished = 1'b0;
  logic [18:0] read_address;
  int          read_ar_delay;
  int          read_status;
  logic [31:0] read_result;
  int          response_stall_max = 0;
  bit          cfg_abort = 1'b0;
  longint      write_start_cycle;
  longint      read_start_cycle;
  bit          write_started = 1'b0;
  bit          read_started = 1'b0;
  int          axi_transactions = 0;

  initial begin : axi_engine
    bit          write_active;
    bit          read_active;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    int          aw_wait;
    int          w_wait;
    int          ar_wait;
    int          b_stall;
    int          r_stall;
    int          write_ticks;
    int          read_ticks;
    bit          aw_fire;
    bit          w_fire;
    bit          ar_fire;
    bit          b_fire;
    bit          r_fire;
    logic [1:0]  b_resp;
    logic [1:0]  r_resp;
    logic [31:0] r_data;
    bit          b_waiting;
    bit          r_waiting;
    logic [1:0]  b_resp_held;
    logic [1:0]  r_resp_held;
    logic [31:0] r_data_held;

    write_active = 1'b0;
    read_active  = 1'b0;
    aw_fire = 1'b0;
    w_fire  = 1'b0;
    ar_fire = 1'b0;
    b_fire  = 1'b0;
    r_fire  = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;

    forever begin
      cfg_tick();

      // Handshakes of the edge just passed
      if (aw_fire)
        aw_done = 1'b1;
      if (w_fire)
        w_done = 1'b1;
      if (ar_fire)
        ar_done = 1'b1;
      if (b_fire) begin
        if (!(write_active && aw_done && w_done)) begin
          fail($sformatf("write response %b without a write", b_resp));
        end
        else begin
          write_status   = int'(b_resp);
          write_finished = 1'b1;
          write_active   = 1'b0;
          axi_transactions++;
        end
      end
      if (r_fire) begin
        if (!(read_active && ar_done)) begin
          fail($sformatf("read response %b data %h without a read", r_resp, r_data));
        end
        else begin
          read_status   = int'(r_resp);
          read_result   = r_data;
          read_finished = 1'b1;
          read_active   = 1'b0;
          axi_transactions++;
        end
      end

      // A cfg reset ends every transaction in progress without a response
      if (cfg_abort) begin
        if (write_active) begin
          write_status   = -1;
          write_finished = 1'b1;
          write_active   = 1'b0;
        end
        if (read_active) begin
          read_status   = -1;
          read_finished = 1'b1;
          read_active   = 1'b0;
        end
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        cfg_abort = 1'b0;
      end

      // Start posted requests
      if (write_posted && !write_active && !write_finished && rst_cfg_n === 1'b1) begin
        write_active  = 1'b1;
        write_started = 1'b0;
        aw_done       = 1'b0;
        w_done        = 1'b0;
        aw_wait       = write_aw_delay;
        w_wait        = write_w_delay;
        b_stall       = urange(0, response_stall_max);
        write_ticks   = 0;
      end
      if (read_posted && !read_active && !read_finished && rst_cfg_n === 1'b1) begin
        read_active  = 1'b1;
        read_started = 1'b0;
        ar_done      = 1'b0;
        ar_wait      = read_ar_delay;
        r_stall      = urange(0, response_stall_max);
        read_ticks   = 0;
      end

      // Drive
      axi_awvalid = write_active && !aw_done && aw_wait == 0 && rst_cfg_n === 1'b1;
      axi_wvalid  = write_active && !w_done && w_wait == 0 && rst_cfg_n === 1'b1;
      axi_arvalid = read_active && !ar_done && ar_wait == 0 && rst_cfg_n === 1'b1;
      axi_awaddr  = write_address;
      axi_wdata   = write_data;
      axi_wstrb   = write_strobe;
      axi_araddr  = read_address;
      if (write_active && !write_started && (axi_awvalid || axi_wvalid)) begin
        write_started     = 1'b1;
        write_start_cycle = cycle;
      end
      if (read_active && !read_started && axi_arvalid) begin
        read_started     = 1'b1;
        read_start_cycle = cycle;
      end
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (ar_wait > 0)
        ar_wait--;

      if (axi_bvalid === 1'b1 && b_stall > 0) begin
        axi_bready = 1'b0;
        b_stall--;
      end
      else begin
        axi_bready = rst_cfg_n === 1'b1;
      end
      if (axi_rvalid === 1'b1 && r_stall > 0) begin
        axi_rready = 1'b0;
        r_stall--;
      end
      else begin
        axi_rready = rst_cfg_n === 1'b1;
      end

      if (trace_axi)
        $display("axi cycle %0d rst %b%b aw %b%b w %b%b b %b%b%b ar %b%b r %b%b%b %h write %0d%0d%0d read %0d%0d",
                 cycle, rst_core_n, rst_cfg_n, axi_awvalid, axi_awready, axi_wvalid, axi_wready,
                 axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rresp,
                 axi_rdata, write_active, aw_done, w_done, read_active, ar_done);

      // Handshakes at the next edge
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire  = axi_wvalid && axi_wready === 1'b1;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      b_fire  = checking && axi_bvalid === 1'b1 && axi_bready;
      r_fire  = checking && axi_rvalid === 1'b1 && axi_rready;
      b_resp  = axi_bresp;
      r_resp  = axi_rresp;
      r_data  = axi_rdata;

      // A response stays valid until it is taken, unless the cfg domain is reset,
      // which acts up to three cycles after the port is asserted
      if (checking && b_waiting && cfg_high_cycles > 4 &&
          (axi_bvalid !== 1'b1 || axi_bresp !== b_resp_held))
        fail($sformatf("write response withdrawn or changed before it was taken (core reset %0d cycles low, %0d high)",
                       core_low_cycles, core_high_cycles));
      if (checking && r_waiting && cfg_high_cycles > 4 &&
          (axi_rvalid !== 1'b1 || axi_rresp !== r_resp_held || axi_rdata !== r_data_held))
        fail($sformatf("read response withdrawn or changed before it was taken (core reset %0d cycles low, %0d high)",
                       core_low_cycles, core_high_cycles));
      b_waiting   = checking && axi_bvalid === 1'b1 && !axi_bready;
      r_waiting   = checking && axi_rvalid === 1'b1 && !axi_rready;
      b_resp_held = axi_bresp;
      r_resp_held = axi_rresp;
      r_data_held = axi_rdata;

      // Nothing is accepted while either domain is in reset
      if (checking && (core_low_cycles >= 4 || cfg_low_cycles >= 3) &&
          (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail("AXI4-Lite ready is 1 while a domain is in reset");

      // Time-outs
      if (write_active) begin
        write_ticks++;
        if (write_ticks > AXI_TIMEOUT) begin
          fail($sformatf("write to %h got no response", write_address));
          write_status   = -2;
          write_finished = 1'b1;
          write_active   = 1'b0;
        end
      end
      if (read_active) begin
        read_ticks++;
        if (read_ticks > AXI_TIMEOUT) begin
          fail($sformatf("read of %h got no response", read_address));
          read_status   = -2;
          read_finished = 1'b1;
          read_active   = 1'b0;
        end
      end
    end
  end

  // Raw transactions: status is the response, -1 when a cfg reset ended it
  task automatic axi_write_raw(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output int status, input int aw_delay = -1, input int w_delay = -1);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_aw_delay = (aw_delay < 0) ? (chance(70) ? 0 : urange(0, 2)) : aw_delay;
    write_w_delay  = (w_delay < 0) ? (chance(70) ? 0 : urange(0, 2)) : w_delay;
    write_finished = 1'b0;
    write_started  = 1'b0;
    write_posted   = 1'b1;
    wait (write_finished);
    write_posted   = 1'b0;
    write_finished = 1'b0;
    status = write_status;
  endtask

  task automatic axi_read_raw(input logic [18:0] address, output logic [31:0] data, output int status,
                              input int ar_delay = 0);
    read_address  = address;
    read_ar_delay = ar_delay;
    read_finished = 1'b0;
    read_started  = 1'b0;
    read_posted   = 1'b1;
    wait (read_finished);
    read_posted   = 1'b0;
    read_finished = 1'b0;
    status = read_status;
    data   = read_result;
  endtask

  // Checked transactions against the model
  task automatic reg_write(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int         status;
    logic [1:0] expected;
    axi_write_raw(address, data, strobe, status);
    expected = model.write(address, data, strobe);
    if (status != int'(expected))
      fail($sformatf("write to %h: response %0d, expected %0d", address, status, expected));
  endtask

  task automatic reg_read(input logic [18:0] address, output logic [31:0] data);
    int          status;
    logic [31:0] expected;
    logic [31:0] known;
    logic [1:0]  response;
    axi_read_raw(address, data, status);
    model.read(address, expected, known, response);
    if (status != int'(response))
      fail($sformatf("read of %h: response %0d, expected %0d", address, status, response));
    else if (((data ^ expected) & known) != 0 || $isunknown(data & known))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, expected, known));
    else if (known != '1)
      model.learn(address, data);
  endtask

  task automatic reg_check(input logic [18:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic core_reset(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_window = 1'b1;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    finish_core_reset();
  endtask

  // Tones in flight are dropped, so every word they touch may hold its old or new value
  function automatic void finish_core_reset();
    for (int k = 0; k < LINES; k++) begin
      dropped_tones += dec_expected[k].size();
      dec_expected[k].delete();
      rpt_expected[k].delete();
      for (int n = 0; n < tone_log[k].size(); n++)
        uncertain[k][tone_log[k][n].tone] = 1'b1;
    end
    model.reset_core();
    core_reset_window = 1'b0;
    core_reset_seen   = 1'b1;
    eq_first_ready_after_reset = -1;
  endfunction

  task automatic cfg_reset(int length);
    @(posedge clk_cfg);
    @(negedge clk_core);
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    cfg_abort = 1'b1;
    repeat (length) @(posedge clk_cfg);
    @(negedge clk_core);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
  endtask

  // Both at once, each at its own length
  task automatic both_resets();
    @(posedge clk_cfg);
    @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    cfg_abort  = 1'b1;
    core_reset_window = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    finish_core_reset();
  endtask

  function automatic bit word_in(logic [31:0] word, logic [31:0] choices [$]);
    for (int n = 0; n < choices.size(); n++)
      if (word === choices[n])
        return 1'b1;
    return 1'b0;
  endfunction

  // Read back every word left uncertain by a core reset
  task automatic resolve_uncertain();
    logic [31:0] data;
    int          status;
    logic [31:0] gain_choices [$];
    logic [31:0] history_choices [$];
    bit          history_free;
    int          tone;
    int          keys [$];
    for (int k = 0; k < LINES; k++) begin
      keys.delete();
      if (uncertain[k].first(tone))
        do
          keys.push_back(tone);
        while (uncertain[k].next(tone));
      for (int key = 0; key < keys.size(); key++) begin
        tone = keys[key];
        gain_choices.delete();
        history_choices.delete();
        gain_choices.push_back(model.lines[k].gain[tone]);
        history_choices.push_back({16'd0, model.lines[k].history[tone]});
        history_free = model.lines[k].history_known[tone] != 2'b11;
        for (int n = 0; n < tone_log[k].size(); n++) begin
          if (tone_log[k][n].tone != tone)
            continue;
          gain_choices.push_back(tone_log[k][n].gain_before);
          if (tone_log[k][n].sync) begin
            history_choices.push_back({16'd0, tone_log[k][n].history_before});
            if (!tone_log[k][n].history_known)
              history_free = 1'b1;
          end
        end

        axi_read_raw(gain_address(k, tone), data, status);
        if (status != 0 || !word_in(data, gain_choices))
          fail($sformatf("line %0d tone %0d gain word %h after a core reset is neither its old nor new value", k, tone, data));
        model.lines[k].gain[tone]       = data;
        model.lines[k].gain_known[tone] = 4'hF;

        axi_read_raw(history_address(k, tone), data, status);
        if (status != 0 || data[31:16] != 0 || !(history_free || word_in({16'd0, data[15:0]}, history_choices)))
          fail($sformatf("line %0d tone %0d history word %h after a core reset is neither its old nor new value", k, tone, data));
        model.lines[k].history[tone]       = data[15:0];
        model.lines[k].history_known[tone] = $isunknown(data[15:0]) ? 2'b00 : 2'b11;
      end
      uncertain[k].delete();
      tone_log[k].delete();
    end
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  localparam int X_MODERATE = 0;
  localparam int X_FULL     = 1;
  localparam int X_SMALL    = 2;

  int tone_set     [LINES][$];
  int tone_cursor  [LINES];
  int symbol_count [LINES];
  int sync_every = 4;
  int x_mode = X_MODERATE;

  function automatic logic [15:0] random_x();
    case (x_mode)
      X_FULL: begin
        if (chance(15))
          return (random32() % 2) ? 16'h7FFF : 16'h8000;
        return 16'(random32());
      end
      X_SMALL:
        return 16'(urange(-2048, 2047));
      default:
        return 16'(urange(-16384, 16383));
    endcase
  endfunction

  function automatic bit symbol_is_sync(int line);
    return sync_every > 0 && ((symbol_count[line] + line) % sync_every == 0);
  endfunction

  function automatic logic [47:0] next_slot(int line);
    int tone;
    bit sync;
    tone = tone_set[line][tone_cursor[line]];
    sync = symbol_is_sync(line);
    tone_cursor[line]++;
    if (tone_cursor[line] >= tone_set[line].size()) begin
      tone_cursor[line] = 0;
      symbol_count[line]++;
    end
    return make_slot(line, tone, sync, random_x(), random_x());
  endfunction

  // One tone of every enabled line per group of beats, two lines to a beat. With
  // a fixed order every line gets exactly one tone every four cycles; a new order
  // in every group gives arrivals 1 to 7 cycles apart.
  bit fixed_order = 1'b1;
  int line_order [LINES] = '{0, 1, 2, 3, 4, 5, 6, 7};

  function automatic void shuffle_line_order();
    int swap;
    int other;
    for (int k = LINES - 1; k > 0; k--) begin
      other = urange(0, k);
      swap = line_order[k];
      line_order[k] = line_order[other];
      line_order[other] = swap;
    end
  endfunction

  function automatic void queue_groups(int groups, logic [LINES-1:0] enabled);
    int order [$];
    for (int n = 0; n < groups; n++) begin
      if (!fixed_order)
        shuffle_line_order();
      order.delete();
      for (int k = 0; k < LINES; k++)
        if (enabled[line_order[k]])
          order.push_back(line_order[k]);
      while (order.size() >= 2)
        push_beat(2'b11, next_slot(order.pop_front()), next_slot(order.pop_front()), 0);
      if (order.size() == 1)
        push_beat(2'b01, next_slot(order.pop_front()), '0, 0);
    end
  endfunction

  // Beats with both slots on one line, the lines in turn
  function automatic void queue_same_line(int rounds, logic [LINES-1:0] enabled);
    logic [47:0] first;
    for (int n = 0; n < rounds; n++)
      for (int k = 0; k < LINES; k++)
        if (enabled[k]) begin
          first = next_slot(k);
          push_beat(2'b11, first, next_slot(k), 0);
        end
  endfunction

  function automatic logic [31:0] gain_word(int loading, int policy);
    int gi;
    int gq;
    case (policy)
      1: begin
        gi = urange(-8192, 8191);
        gq = urange(-8192, 8191);
        if (chance(10))
          gi = chance(50) ? 8191 : -8192;
        if (chance(10))
          gq = chance(50) ? 8191 : -8192;
      end
      2: begin
        gi = 4096;
        gq = 0;
      end
      default: begin
        gi = 4096 + urange(-600, 600);
        gq = urange(-600, 600);
      end
    endcase
    return {4'(loading), 14'(gq), 14'(gi)};
  endfunction

  // Distinct tones for each line in ascending order, as a symbol walks them, some
  // in pairs t and t + 2048. Two tones of one row next to each other would wait
  // for the write-back and are kept for the hazard runs.
  function automatic void choose_tones(int count);
    bit used [int];
    int tone;
    for (int k = 0; k < LINES; k++) begin
      tone_set[k].delete();
      used.delete();
      tone_cursor[k]  = 0;
      symbol_count[k] = 0;
      while (tone_set[k].size() < count) begin
        tone = urange(0, TONE_COUNT - 1);
        if (used.exists(tone))
          continue;
        used[tone] = 1'b1;
        tone_set[k].push_back(tone);
        if (chance(15) && tone_set[k].size() < count && !used.exists(tone ^ 2048)) begin
          used[tone ^ 2048] = 1'b1;
          tone_set[k].push_back(tone ^ 2048);
        end
      end
      tone_set[k].sort();
    end
  endfunction

  // Write the gain word of every tone in the sets; loading -1 picks 0 to 12 at random
  task automatic write_gains(int loading, int policy, logic [LINES-1:0] lines_to_write = '1);
    int b;
    for (int k = 0; k < LINES; k++) begin
      if (!lines_to_write[k])
        continue;
      for (int n = 0; n < tone_set[k].size(); n++) begin
        b = (loading < 0) ? urange(0, 12) : loading;
        reg_write(gain_address(k, tone_set[k][n]), gain_word(b, policy));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until every beat has gone in and every output came out
  task automatic wait_drain(int limit = 20000);
    int waited;
    waited = 0;
    while (beats.size() > 0 || eq_holding || outputs_pending() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < LINES; k++)
          if (dec_expected[k].size() > 0 || rpt_expected[k].size() > 0)
            fail($sformatf("line %0d: %0d decisions and %0d samples missing, %0d beats not taken",
                           k, dec_expected[k].size(), rpt_expected[k].size(), beats.size()));
        for (int k = 0; k < LINES; k++) begin
          dec_expected[k].delete();
          rpt_expected[k].delete();
        end
        beats.delete();
        break;
      end
    end
    wait_cycles(24);
  endtask

  function automatic void clear_times();
    for (int k = 0; k < LINES; k++) begin
      dec_times[k].delete();
      rpt_times[k].delete();
    end
  endfunction

  // Mean interval in thousandths of a cycle. Outputs share a beat, so both ends are
  // moved to the first output of a beat, and the last few are left out because
  // the final beat waits for its merge turn.
  function automatic longint interval_millicycles(longint times [$], int skip);
    int first;
    int last;
    first = skip;
    last  = times.size() - 1 - 8;
    while (first < last && first > 0 && times[first] == times[first - 1])
      first++;
    while (last > first && times[last] == times[last - 1])
      last--;
    if (last - first < 8)
      return -1;
    return ((times[last] - times[first]) * 1000) / longint'(last - first);
  endfunction

  function automatic longint slowest_decision_interval(logic [LINES-1:0] lines_used, int skip);
    longint worst;
    longint value;
    worst = 0;
    for (int k = 0; k < LINES; k++) begin
      if (!lines_used[k])
        continue;
      value = interval_millicycles(dec_times[k], skip);
      if (value < 0)
        return -1;
      if (value > worst)
        worst = value;
    end
    return worst;
  endfunction

  // -------------------------------------------------------------------------
  // End-of-traffic checks
  // -------------------------------------------------------------------------

  task automatic check_line_registers(logic [LINES-1:0] lines_to_check = '1);
    for (int k = 0; k < LINES; k++) begin
      if (!lines_to_check[k])
        continue;
      for (int r = 0; r < 7; r++)
        reg_check(line_address(k, 4 * r));
    end
    reg_check(global_address(0));
    reg_check(global_address(4));
  endtask

  task automatic check_tables(int per_line);
    int count;
    for (int k = 0; k < LINES; k++) begin
      count = 0;
      for (int n = 0; n < tone_set[k].size(); n++) begin
        if (count >= per_line)
          break;
        reg_check(gain_address(k, tone_set[k][n]));
        if (model.lines[k].history_known[tone_set[k][n]] == 2'b11)
          reg_check(history_address(k, tone_set[k][n]));
        count++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Power-up
  // -------------------------------------------------------------------------

  task automatic power_up(bit minimum);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    if (minimum) begin
      wait_cycles(3);
      rst_core_n = 1'b1;
      wait_cycles(1);
      rst_cfg_n = 1'b1;
    end
    else begin
      wait_cycles(8);
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
    end
    wait_cycles(1);
    model.reset_core();
    checking = 1'b1;
    core_reset_seen = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  longint traffic_start_ns;
  longint traffic_end_ns;

  task automatic run_workload();
    logic [31:0] data;
    int     status;
    longint interval;
    longint start_cycle;
    power_up(1'b0);
    choose_tones(64);
    write_gains(-1, 0);
    for (int k = 0; k < LINES; k++)
      reg_write(line_address(k, 8), urange(0, 3));

    sync_every = 4;
    x_mode = X_MODERATE;
    shuffle_line_order();
    clear_times();
    start_cycle = cycle;
    traffic_start_ns = longint'($realtime);
    queue_groups(1500, '1);

    // At full rate every line always has a tone in flight
    wait_cycles(2000);
    axi_read_raw(global_address(4), data, status);
    if (status != 0 || data[15:8] !== 8'hFF)
      fail($sformatf("STATUS %h in full-rate traffic, every line should have a tone in flight", data));

    wait_drain();
    traffic_end_ns = longint'($realtime);

    interval = slowest_decision_interval('1, 32);
    $display("FIGURE tone_interval_millicycles %0d", interval);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE workload_start_ns %0d", traffic_start_ns);
    $display("FIGURE workload_end_ns %0d", traffic_end_ns);
    if (interval < 0 || interval > 4000)
      fail($sformatf("slowest line takes %0d millicycles a tone", interval));

    check_line_registers();
    check_tables(12);
  endtask

  task automatic run_tables();
    logic [18:0] address;
    logic [31:0] data;
    int          status;
    int          tone;
    int          offsets [$];
    power_up(1'b0);

    // A read and a write waiting together after reset: the write goes first
    fork
      begin
        int s;
        axi_write_raw(gain_address(5, 77), 32'hCAFE_0001, 4'hF, s, 0, 0);
        if (s != 0)
          fail("first write after reset failed");
      end
      begin
        logic [31:0] d;
        int s;
        axi_read_raw(gain_address(5, 77), d, s, 0);
        if (d !== 32'hCAFE_0001)
          fail($sformatf("read waiting with a write after reset returned %h, expected the written value", d));
      end
    join
    void'(model.write(gain_address(5, 77), 32'hCAFE_0001, 4'hF));

    // Reset values
    check_line_registers();

    // Walk every tone address bit of both tables of every line
    for (int space = 0; space < 2; space++)
      for (int k = 0; k < LINES; k++) begin
        for (int bit_number = -1; bit_number < 12; bit_number++) begin
          tone = (bit_number < 0) ? 0 : (1 << bit_number);
          address = space ? history_address(k, tone) : gain_address(k, tone);
          reg_write(address, random32());
        end
        for (int bit_number = -1; bit_number < 12; bit_number++) begin
          tone = (bit_number < 0) ? 0 : (1 << bit_number);
          address = space ? history_address(k, tone) : gain_address(k, tone);
          reg_check(address);
        end
      end

    // A write to one word of a row keeps the other words of that row, all ones or all zeros
    for (int k = 0; k < LINES; k++)
      for (int pattern = 0; pattern < 2; pattern++) begin
        tone = urange(0, 1023);
        for (int word = 0; word < 4; word++)
          reg_write(history_address(k, tone + 1024 * word), pattern ? 32'h0 : 32'hFFFF_FFFF);
        for (int word = 0; word < 2; word++)
          reg_write(gain_address(k, tone + 2048 * word), pattern ? 32'h0 : 32'hFFFF_FFFF);
        for (int word = 0; word < 4; word++) begin
          reg_write(history_address(k, tone + 1024 * word), random32(), 4'(urange(1, 15)));
          for (int neighbour = 0; neighbour < 4; neighbour++)
            reg_check(history_address(k, tone + 1024 * neighbour));
        end
        for (int word = 0; word < 2; word++) begin
          reg_write(gain_address(k, tone + 2048 * word), random32(), 4'(urange(1, 15)));
          for (int neighbour = 0; neighbour < 2; neighbour++)
            reg_check(gain_address(k, tone + 2048 * neighbour));
        end
      end

    // Random words with random byte strobes and ignored low address bits
    for (int n = 0; n < 64; n++) begin
      tone = urange(0, 4095);
      address = chance(50) ? history_address(n % LINES, tone) : gain_address(n % LINES, tone);
      reg_write(address, random32());
      reg_write(address | 19'(urange(0, 3)), random32(), 4'(urange(0, 15)));
      reg_check(address | 19'(urange(0, 3)));
    end

    // Line registers with strobes, read-only ones included
    for (int k = 0; k < LINES; k++)
      for (int r = 0; r < 7; r++)
        reg_write(line_address(k, 4 * r), random32(), 4'(urange(1, 15)));
    reg_write(global_address(0), random32());
    reg_write(global_address(4), random32());
    check_line_registers();

    // Unmapped addresses get SLVERR, read 0 and change nothing
    offsets = '{32'h1C, 32'h20, 32'h40, 32'h80, 32'hFC};
    for (int k = 0; k < LINES; k++)
      for (int n = 0; n < offsets.size(); n++) begin
        reg_write(line_address(k, offsets[n]), random32());
        reg_check(line_address(k, offsets[n]));
      end
    offsets = '{32'h40808, 32'h4080C, 32'h40810, 32'h40820, 32'h40840, 32'h40880, 32'h408FC,
                32'h40900, 32'h40A00, 32'h40C00, 32'h41000, 32'h42000, 32'h44000, 32'h48000,
                32'h50000, 32'h60000, 32'h7FFFC};
    for (int n = 0; n < offsets.size(); n++) begin
      reg_write(19'(offsets[n]), random32());
      reg_check(19'(offsets[n]));
    end
    check_line_registers();

    // Read back once more with stalled responses
    response_stall_max = 3;
    for (int space = 0; space < 2; space++)
      for (int k = 0; k < LINES; k++)
        for (int bit_number = -1; bit_number < 12; bit_number++) begin
          tone = (bit_number < 0) ? 0 : (1 << bit_number);
          reg_check(space ? history_address(k, tone) : gain_address(k, tone));
        end
    response_stall_max = 0;

    // A read and a write waiting together later: either order, with a consistent result
    reg_write(gain_address(2, 300), 32'h0BAD_F00D);
    fork
      begin
        int s;
        axi_write_raw(gain_address(2, 300), 32'h600D_0001, 4'hF, s, 0, 0);
      end
      begin
        axi_read_raw(gain_address(2, 300), data, status, 0);
      end
    join
    if (data !== 32'h0BAD_F00D && data !== 32'h600D_0001)
      fail($sformatf("read waiting with a write returned %h", data));
    void'(model.write(gain_address(2, 300), 32'h600D_0001, 4'hF));
    reg_check(gain_address(2, 300));
  endtask

  task automatic run_backpressure();
    power_up(1'b0);
    choose_tones(48);
    write_gains(-1, 0);
    sync_every = 2;
    fixed_order = 1'b0;
    dec_ready_mode = READY_RANDOM;
    rpt_ready_mode = READY_RANDOM;
    queue_groups(900, '1);
    wait_drain(60000);
    dec_ready_mode = READY_ON;
    rpt_ready_mode = READY_ON;
    for (int k = 0; k < LINES; k++)
      if (decisions_seen[k] != tones_sent[k] || samples_seen[k] != syncs_sent[k])
        fail($sformatf("line %0d: %0d of %0d decisions, %0d of %0d samples",
                       k, decisions_seen[k], tones_sent[k], samples_seen[k], syncs_sent[k]));
    $display("FIGURE backpressure_tones %0d", eq_accept_count);
    check_line_registers();
    check_tables(8);
  endtask

  // Same-bank tones at given start spacings on every line; pairs of lines share a beat
  int hazard_tones [LINES][$];
  bit hazard_syncs [LINES][$];

  function automatic void queue_spaced(int spacings [$]);
    int length;
    int gap;
    length = hazard_tones[0].size();
    for (int n = 0; n < length; n++) begin
      gap = (n == 0) ? 0 : spacings[(n - 1) % spacings.size()];
      for (int pair = 0; pair < 4; pair++)
        push_beat(2'b11,
                  make_slot(2 * pair, hazard_tones[2 * pair][n], hazard_syncs[2 * pair][n], random_x(), random_x()),
                  make_slot(2 * pair + 1, hazard_tones[2 * pair + 1][n], hazard_syncs[2 * pair + 1][n],
                            random_x(), random_x()),
                  (pair == 0 && gap > 4) ? gap - 4 : 0);
    end
  endfunction

  function automatic bit in_set(int line, int tone);
    for (int n = 0; n < tone_set[line].size(); n++)
      if (tone_set[line][n] == tone)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_hazards();
    int          spacings [$];
    int          base;
    int          tone;
    int          status;
    int          line;
    int          loading;
    logic [31:0] written;
    logic [31:0] final_word;
    logic [47:0] slot;
    slc_model    other;
    tone_result_t first;
    power_up(1'b0);

    // Patterns on one gain macro: other rows, the row of t + 2048, the same tone
    for (int k = 0; k < LINES; k++) begin
      tone_set[k].delete();
      hazard_tones[k].delete();
      hazard_syncs[k].delete();
      base = urange(0, 4095) & ~7;
      for (int n = 0; n < 24; n++) begin
        case (urange(0, 4))
          0:       tone = base;
          1:       tone = base ^ 2048;
          2:       tone = (base + 8 * urange(1, 255)) & 4095;
          3:       tone = base ^ 1024;
          default: tone = base + urange(0, 7);
        endcase
        hazard_tones[k].push_back(tone);
        hazard_syncs[k].push_back(chance(30));
        if (!in_set(k, tone))
          tone_set[k].push_back(tone);
      end
      if (!in_set(k, hazard_tones[k][0] ^ 2048))
        tone_set[k].push_back(hazard_tones[k][0] ^ 2048);
    end
    write_gains(-1, 0);
    x_mode = X_MODERATE;

    spacings = '{9};
    queue_spaced(spacings);
    wait_drain();
    spacings = '{4, 5};
    queue_spaced(spacings);
    wait_drain();
    spacings = '{4};
    queue_spaced(spacings);
    wait_drain();
    spacings = '{8, 10, 13, 9, 9, 4};
    queue_spaced(spacings);
    wait_drain();

    // The same tone twice in one beat, and t with t + 2048 in one beat
    for (int k = 0; k < LINES; k++) begin
      push_beat(2'b11, make_slot(k, hazard_tones[k][0], 1'b0, random_x(), random_x()),
                       make_slot(k, hazard_tones[k][0], 1'b1, random_x(), random_x()), 0);
      push_beat(2'b11, make_slot(k, hazard_tones[k][0], 1'b0, random_x(), random_x()),
                       make_slot(k, hazard_tones[k][0] ^ 2048, 1'b1, random_x(), random_x()), 0);
    end
    wait_drain();

    // Writes to the other words of the rows of a tone in flight are never lost
    for (int k = 0; k < LINES; k++) begin
      tone = hazard_tones[k][0];
      push_beat(2'b01, make_slot(k, tone, 1'b1, random_x(), random_x()), '0, 0);
      wait_cycles(urange(0, 6));
      reg_write(gain_address(k, tone ^ 2048), gain_word(urange(0, 12), 0));
      reg_write(history_address(k, tone ^ 1024), random32());
      wait_drain();
      reg_check(gain_address(k, tone));
      reg_check(gain_address(k, tone ^ 2048));
      reg_check(history_address(k, tone ^ 1024));
      reg_check(history_address(k, tone));
    end

    // A sync tone that reaches the head while a write holds its history row waits for it
    for (int k = 0; k < LINES; k++) begin
      tone = hazard_tones[k][1];
      for (int delay = 0; delay < 48; delay++) begin
        push_beat(2'b01, make_slot(k, tone, 1'b1, random_x(), random_x()), '0, delay);
        reg_write(history_address(k, tone ^ 1024), random32());
        wait_drain();
        reg_check(history_address(k, tone ^ 1024));
      end
      reg_check(history_address(k, tone));
    end

    // A write to the gain word of a tone in flight lands before its read or after its write-back
    for (int trial = 0; trial < 16; trial++) begin
      line = trial % LINES;
      tone = hazard_tones[line][trial % 4];
      // Write a loading other than the stored one, so that the decision word shows
      // which gain the tone read. Both orders can leave the same gain word and the
      // same decision otherwise, with different held corrections behind them.
      loading = int'(model.lines[line].gain[tone][31:28]);
      while (loading == int'(model.lines[line].gain[tone][31:28]))
        loading = urange(1, 12);
      written = gain_word(loading, 0);
      slot = make_slot(line, tone, 1'b0, random_x(), random_x());

      other = new();
      other.lines[line].copy_registers(model.lines[line]);
      other.lines[line].gain[tone] = written;
      other.lines[line].gain_known[tone] = 4'hF;
      first = other.lines[line].process(1'b0, tone, slot[15:0], slot[31:16]);
      dec_alternative[line] = first.decision;
      dec_alternative_armed[line] = 1'b1;
      alternative_taken[line] = -1;

      push_beat(2'b01, slot, '0, urange(0, 20));
      axi_write_raw(gain_address(line, tone), written, 4'hF, status);
      if (status != 0)
        fail($sformatf("write to a gain word in use: response %0d", status));
      wait_drain();
      dec_alternative_armed[line] = 1'b0;
      axi_read_raw(gain_address(line, tone), final_word, status);

      if (alternative_taken[line] == 0 && final_word === written) begin
        model.lines[line].gain[tone] = written;
      end
      else if (alternative_taken[line] == 1 && final_word === first.gain_after) begin
        model.lines[line].copy_registers(other.lines[line]);
        model.lines[line].gain[tone] = final_word;
      end
      else begin
        fail($sformatf("line %0d tone %0d: gain %h after a write met the tone (decision %0d), expected %h or %h",
                       line, tone, final_word, alternative_taken[line], written, first.gain_after));
        model.lines[line].gain[tone] = final_word;
      end
      write_outcomes[(alternative_taken[line] == 0) ? 0 : 1]++;
    end
    $display("FIGURE hazard_write_after_tone %0d", write_outcomes[0]);
    $display("FIGURE hazard_write_before_tone %0d", write_outcomes[1]);

    check_line_registers();
    check_tables(32);
  endtask

  task automatic run_loadings();
    int b;
    logic [31:0] corr_value;
    power_up(1'b0);
    choose_tones(64);

    // Loadings 0 to 15 on every line, gains over the full range
    for (int k = 0; k < LINES; k++)
      for (int n = 0; n < tone_set[k].size(); n++)
        reg_write(gain_address(k, tone_set[k][n]), gain_word(n % 16, (k < 6) ? 1 : 0));

    // c in all four quadrants, small and large steps
    for (int k = 0; k < LINES; k++) begin
      corr_value = {16'(((k & 1) ? -1 : 1) * urange(4000, 32767)), 16'(((k & 2) ? -1 : 1) * urange(4000, 32767))};
      if (k == 4)
        corr_value = 32'h8000_7FFF;
      reg_write(line_address(k, 0), corr_value);
      reg_write(line_address(k, 4), {19'd0, 5'(urange(0, 31)), 3'd0, 5'(urange(0, 31))});
      reg_write(line_address(k, 12), urange(0, 15));
      reg_write(line_address(k, 8), urange(0, 3));
    end
    reg_write(line_address(0, 4), 32'h0000_0000);
    reg_write(line_address(1, 4), 32'h0000_0404);

    x_mode = X_FULL;
    sync_every = 3;
    queue_groups(640, '1);
    wait_drain();
    check_line_registers();
    check_tables(64);

    // Exact thresholds: unit gain and correction, updates too small to move them
    for (int k = 0; k < LINES; k++) begin
      reg_write(line_address(k, 0), CORR_RESET);
      reg_write(line_address(k, 4), 32'h0000_1F1F);
      reg_write(line_address(k, 12), urange(0, 8));
      for (int n = 0; n < tone_set[k].size(); n++)
        reg_write(gain_address(k, tone_set[k][n]), gain_word(n % 13, 2));
    end
    for (int n = 0; n < 320; n++)
      for (int pair = 0; pair < 4; pair++)
        push_beat(2'b11, threshold_slot(2 * pair), threshold_slot(2 * pair + 1), 0);
    wait_drain();
    check_line_registers();

    // Sync tones whose x g sits exactly on a rounding half in Q, read out at RSHIFT 0
    for (int k = 0; k < LINES; k++) begin
      reg_write(line_address(k, 0), CORR_RESET);
      reg_write(line_address(k, 8), urange(0, 3));
      reg_write(line_address(k, 12), 32'h0);
      for (int n = 0; n < tone_set[k].size(); n++)
        reg_write(gain_address(k, tone_set[k][n]), {4'(urange(0, 12)), HALF_GAIN_Q, HALF_GAIN_I});
    end
    for (int n = 0; n < 64; n++)
      for (int pair = 0; pair < 4; pair++)
        push_beat(2'b11, half_slot(2 * pair), half_slot(2 * pair + 1), 0);
    wait_drain();
    check_line_registers();
    check_tables(64);

    // Data symbols at loading 0 leave gain and correction unchanged; a sync symbol then updates
    for (int k = 0; k < LINES; k++) begin
      reg_write(line_address(k, 4), 32'h0000_0202);
      reg_write(line_address(k, 0), random32());
      for (int n = 0; n < tone_set[k].size(); n++)
        reg_write(gain_address(k, tone_set[k][n]), gain_word(0, 1));
    end
    begin
      slc_model snapshot_gain;
      logic [31:0] corr_before [LINES];
      logic [31:0] gain_before [LINES][$];
      for (int k = 0; k < LINES; k++) begin
        corr_before[k] = model.lines[k].corr;
        for (int n = 0; n < tone_set[k].size(); n++)
          gain_before[k].push_back(model.lines[k].gain[tone_set[k][n]]);
        symbol_count[k] = 1;
        tone_cursor[k]  = 0;
      end
      sync_every = 0;
      x_mode = X_FULL;
      queue_groups(64 * 6, '1);
      wait_drain();
      for (int k = 0; k < LINES; k++) begin
        if (model.lines[k].corr !== corr_before[k])
          fail("bench: model changed c on loading-0 data tones");
        reg_check(line_address(k, 0));
        for (int n = 0; n < tone_set[k].size(); n++) begin
          if (model.lines[k].gain[tone_set[k][n]] !== gain_before[k][n])
            fail("bench: model changed a gain on a loading-0 data tone");
          reg_check(gain_address(k, tone_set[k][n]));
        end
      end
      sync_every = 1;
      queue_groups(64, '1);
      wait_drain();
      check_tables(64);
      check_line_registers();
    end
  endtask

  // With g = 4097 + j4, a bit 2 of x_q set and x_i chosen from it, x_i gq + x_q gi + 2048
  // is a multiple of 4096 plus x_q[1:0]. y_q then stays within 100 of the pilot.
  localparam logic [13:0] HALF_GAIN_I = 14'd4097;
  localparam logic [13:0] HALF_GAIN_Q = 14'd4;

  function automatic logic [47:0] half_slot(int line);
    int     tone;
    int     x_i;
    int     x_q;
    longint sum;
    tone = tone_set[line][tone_cursor[line]];
    tone_cursor[line] = (tone_cursor[line] + 1) % tone_set[line].size();
    x_q = ((model.lines[line].probe[1] ^ tone[1]) ? -8192 : 8192) + urange(-80, 80);
    x_q = x_q | 4;
    x_i = ((512 - (x_q >>> 2)) & 1023) + 1024 * urange(-8, 7);
    sum = longint'(x_i) * 4 + longint'(x_q) * 4097;
    if (((sum + 2048) & 4095) > 3 || (((longint'(x_i) * 4) >>> 2) & 1) == 0)
      fail($sformatf("bench: x %0d %0d is not on a rounding half", x_i, x_q));
    return make_slot(line, tone, 1'b1, 16'(x_i), 16'(x_q));
  endfunction

  // z equal to x: decision thresholds, clamps and cross corners
  function automatic logic [47:0] threshold_slot(int line);
    int tone;
    int b;
    int unit;
    int levels;
    int span;
    int corner;
    int bound;
    int vi;
    int vq;
    int offset_i;
    int offset_q;
    tone = tone_set[line][tone_cursor[line]];
    tone_cursor[line] = (tone_cursor[line] + 1) % tone_set[line].size();
    b = int'(model.lines[line].gain[tone][31:28]);
    if (b > 12)
      b = 12;
    case (b)
      0:       begin unit = 8192; levels = 2; end
      1:       begin unit = 8192; levels = 2; end
      3:       begin unit = 4096; levels = 4; end
      5:       begin unit = 2048; levels = 6; end
      7:       begin unit = 1024; levels = 12; end
      9:       begin unit = 512;  levels = 24; end
      11:      begin unit = 256;  levels = 48; end
      default: begin unit = 1 << (14 - b / 2); levels = 1 << (b / 2); end
    endcase
    vi = (2 * urange(1, levels - 1) - levels) * unit - urange(0, 1);
    vq = (2 * urange(1, levels - 1) - levels) * unit - urange(0, 1);
    if (b == 3)
      vq = (chance(50) ? 0 : -1);
    if (b == 1)
      vq = urange(-4000, 4000);
    if (chance(15))
      vi = chance(50) ? 24576 : -24576;
    if (b >= 5 && b % 2 == 1 && chance(50)) begin
      span   = levels;
      corner = 1 << (b / 2 - 2);
      bound  = (span - 2 * corner) * unit;
      offset_i = urange(0, 2 * corner * unit);
      offset_q = chance(30) ? offset_i : urange(0, 2 * corner * unit);
      vi = (chance(50) ? 1 : -1) * (bound + offset_i);
      vq = (chance(50) ? 1 : -1) * (bound + offset_q);
      if (vi < -24576)
        vi = -24576;
      if (vq < -24576)
        vq = -24576;
    end
    return make_slot(line, tone, 1'b0, 16'(vi), 16'(vq));
  endfunction

  task automatic run_ingress();
    longint interval;
    int     filled;
    power_up(1'b0);
    choose_tones(64);
    write_gains(-1, 0);
    sync_every = 3;

    // Fill line 3 with the decision stream stopped
    dec_ready_mode = READY_OFF;
    filled = 0;
    for (int n = 0; n < 40; n++)
      queue_same_line(1, 8'b0000_1000);
    while (filled < 30) begin
      @(negedge clk_core);
      filled = (eq_ready === 1'b0) ? filled + 1 : 0;
    end
    if (beats.size() == 0)
      fail("line 3 took 80 tones with the decision stream stopped");
    $display("FIGURE ingress_beats_taken_when_full %0d", eq_accept_count);
    clear_times();
    dec_ready_mode = READY_ON;
    for (int n = 0; n < 200; n++)
      queue_same_line(1, 8'b0000_1000);
    wait_drain();
    interval = interval_millicycles(dec_times[3], 80);
    $display("FIGURE ingress_recovery_interval_millicycles %0d", interval);
    if (interval < 0 || interval > 4000)
      fail($sformatf("line 3 recovers at %0d millicycles a tone", interval));

    // Same-line beats, the lines in turn, with empty and half beats between
    clear_times();
    queue_same_line(300, '1);
    wait_drain();
    interval = slowest_decision_interval('1, 16);
    $display("FIGURE same_line_tone_interval_millicycles %0d", interval);
    if (interval < 0 || interval > 4000)
      fail($sformatf("same-line beats give %0d millicycles a tone", interval));

    for (int n = 0; n < 200; n++) begin
      case (urange(0, 3))
        0: push_beat(2'b00, 48'(random32()), 48'(random32()), 0);
        1: push_beat(2'b01, next_slot(urange(0, 7)), '0, 0);
        2: push_beat(2'b10, '0, next_slot(urange(0, 7)), 0);
        default: push_beat(2'b11, next_slot(urange(0, 7)), next_slot(urange(0, 7)), 0);
      endcase
    end
    wait_drain();
    for (int k = 0; k < LINES; k++)
      if (decisions_seen[k] != tones_sent[k])
        fail($sformatf("line %0d: %0d of %0d decisions", k, decisions_seen[k], tones_sent[k]));
    check_line_registers();
    check_tables(8);
  endtask

  task automatic run_sync();
    int          spacings [$];
    int          base [LINES];
    bit          used [int];
    longint      worst;
    longint      value;
    int          line;
    int          tone;
    logic [18:0] accesses [$];
    power_up(1'b0);
    spacings = '{1, 2, 3, 4, 7, 0};
    for (int k = 0; k < LINES; k++) begin
      base[k] = urange(0, 4095);
      reg_write(line_address(k, 8), urange(0, 3));
      reg_write(line_address(k, 12), urange(0, 10));
    end

    // Gain words of every tone the symbols use
    for (int k = 0; k < LINES; k++) begin
      used.delete();
      for (int s = 0; s < spacings.size(); s++)
        for (int n = 0; n < 32; n++)
          used[(base[k] + spacings[s] * n + ((spacings[s] == 0) ? n / 4 : 0)) % 4096] = 1'b1;
      foreach (used[t])
        reg_write(gain_address(k, t), gain_word(urange(0, 12), 0));
    end

    clear_times();
    for (int s = 0; s < spacings.size(); s++) begin
      for (int k = 0; k < LINES; k++) begin
        tone_set[k].delete();
        for (int n = 0; n < 32; n++)
          tone_set[k].push_back((base[k] + spacings[s] * n + ((spacings[s] == 0) ? n / 4 : 0)) % 4096);
        tone_cursor[k]  = 0;
        symbol_count[k] = 0;
      end
      sync_every = 1;
      queue_groups(32, '1);

      // The repeated index waits for its own write-back, so only spacings 1 to 7 are timed
      if (spacings[s] == 7) begin
        wait_drain();
        worst = 0;
        for (int k = 0; k < LINES; k++) begin
          value = interval_millicycles(rpt_times[k], 16);
          if (value > worst)
            worst = value;
        end
        $display("FIGURE sync_tone_interval_millicycles %0d", worst);
        if (worst < 0 || worst > 4000)
          fail($sformatf("sync symbols run at %0d millicycles a tone", worst));
      end
    end
    wait_drain();
    for (int k = 0; k < LINES; k++)
      if (samples_seen[k] != 32 * spacings.size())
        fail($sformatf("line %0d: %0d report samples", k, samples_seen[k]));
    check_line_registers();
    for (int k = 0; k < LINES; k++)
      for (int n = 0; n < tone_set[k].size(); n++)
        reg_check(history_address(k, tone_set[k][n]));

    // Table accesses beside full-rate sync symbols, on the gain row of t ^ 1024 and the
    // history row of t ^ 512 for tones t about to start. Neither row is one that
    // the tones use, so the symbols keep their rate.
    for (int k = 0; k < LINES; k++) begin
      tone_set[k].delete();
      for (int n = 0; n < 32; n++)
        tone_set[k].push_back((base[k] + n) % 4096);
      tone_cursor[k]  = 0;
      symbol_count[k] = 0;
      for (int n = 0; n < 32; n++)
        reg_write(history_address(k, tone_set[k][n] ^ 512), random32());
    end
    clear_times();
    queue_groups(32 * 24, '1);
    for (int n = 0; beats.size() > 16; n++) begin
      line = (n / 3) % LINES;
      tone = upcoming_tone(line, urange(0, 3));
      case (n % 3)
        0:       reg_write(gain_address(line, tone ^ 1024), gain_word(urange(0, 12), 0));
        1:       reg_write(history_address(line, tone ^ 512), random32());
        default: reg_check(history_address(line, tone ^ 512));
      endcase
      accesses.push_back(gain_address(line, tone ^ 1024));
    end
    wait_drain();
    worst = 0;
    for (int k = 0; k < LINES; k++) begin
      value = interval_millicycles(rpt_times[k], 16);
      if (value < 0 || value > worst)
        worst = (value < 0) ? 999999 : value;
    end
    $display("FIGURE sync_access_tone_interval_millicycles %0d", worst);
    if (worst > 4000)
      fail($sformatf("sync symbols with table accesses run at %0d millicycles a tone", worst));
    for (int k = 0; k < LINES; k++)
      for (int n = 0; n < 32; n++) begin
        reg_check(history_address(k, tone_set[k][n]));
        reg_check(history_address(k, tone_set[k][n] ^ 512));
      end
    foreach (accesses[n])
      if (model.lines[int'(accesses[n][16:14])].gain_known[int'(accesses[n][13:2])] == 4'hF)
        reg_check(accesses[n]);
  endtask

  // Tone of the lead-th slot of a line still waiting in the beat queue
  function automatic int upcoming_tone(int line, int lead);
    int found;
    found = 0;
    for (int n = 0; n < beats.size() && n < 64; n++)
      for (int j = 0; j < 2; j++) begin
        logic [47:0] slot;
        slot = j ? beats[n].slot1 : beats[n].slot0;
        if (beats[n].keep[j] && int'(slot[46:44]) == line) begin
          if (found == lead)
            return int'(slot[43:32]);
          found++;
        end
      end
    return tone_set[line][0];
  endfunction

  task automatic run_correction();
    logic [31:0] data;
    int          status;
    logic [LINES-1:0] running;
    power_up(1'b0);
    choose_tones(48);
    write_gains(-1, 0);
    for (int k = 0; k < LINES; k++)
      reg_write(line_address(k, 4), {19'd0, 5'(urange(4, 10)), 3'd0, 5'(urange(8, 16))});
    sync_every = 3;

    for (int round = 0; round < 12; round++) begin
      int line;
      line = (round < 6) ? 0 : urange(0, 7);
      running = '1;
      running[line] = 1'b0;

      // Line runs to tone k, then stops while the others go on
      queue_groups(urange(3, 40), '1);
      queue_groups(60, running);
      while (beats.size() > 40)
        @(negedge clk_core);
      while (dec_expected[line].size() > 0 || rpt_expected[line].size() > 0)
        @(negedge clk_core);
      wait_cycles(20);

      // The register reads without the held update; STATUS shows it held
      reg_check(line_address(line, 0));
      axi_read_raw(global_address(4), data, status);
      if (data[line] !== 1'b1 || data[8 + line] !== 1'b0)
        fail($sformatf("STATUS %h: line %0d should hold an update and have no tone in flight", data, line));
      reg_write(line_address(line, 0), random32(), (round % 3 == 2) ? 4'(urange(1, 15)) : 4'hF);
      axi_read_raw(global_address(4), data, status);
      if (data[line] !== 1'b0)
        fail($sformatf("STATUS %h: line %0d still holds an update after a write of CORR", data, line));
      reg_check(line_address(line, 0));
    end

    // A CORR write that meets a tone: the tone reads either value, and only a tone
    // that read the written value leaves its update held
    for (int trial = 0; trial < 8 * 24; trial++) begin
      int           line;
      int           tone;
      logic [31:0]  written;
      logic [47:0]  slot;
      slc_model     tone_first;
      slc_model     write_first;
      tone_result_t old_read;
      tone_result_t new_read;
      line = trial % LINES;
      tone = tone_set[line][urange(0, tone_set[line].size() - 1)];
      reg_write(gain_address(line, tone), gain_word(12, 0));
      reg_write(line_address(line, 0), {16'(urange(-6000, 6000)), 16'(urange(12000, 20000))});

      // c turned by a quarter, so the two reads decide differently
      written = {model.lines[line].corr[15:0], 16'(-sext(64'(model.lines[line].corr[31:16]), 16))};
      tone_first = new();
      write_first = new();
      do begin
        slot = make_slot(line, tone, 1'b0, random_x(), random_x());
        tone_first.lines[line].copy_registers(model.lines[line]);
        tone_first.lines[line].gain[tone] = model.lines[line].gain[tone];
        old_read = tone_first.lines[line].process(1'b0, tone, slot[15:0], slot[31:16]);
        write_first.lines[line].copy_registers(model.lines[line]);
        write_first.lines[line].gain[tone] = model.lines[line].gain[tone];
        write_first.lines[line].write_register(0, written, 4'hF);
        new_read = write_first.lines[line].process(1'b0, tone, slot[15:0], slot[31:16]);
      end while (old_read.decision == new_read.decision);
      dec_alternative[line] = new_read.decision;
      dec_alternative_armed[line] = 1'b1;
      alternative_taken[line] = -1;

      push_beat(2'b01, slot, '0, trial / LINES);
      axi_write_raw(line_address(line, 0), written, 4'hF, status);
      if (status != 0)
        fail($sformatf("write of CORR beside a tone: response %0d", status));
      wait_drain();
      dec_alternative_armed[line] = 1'b0;

      axi_read_raw(global_address(4), data, status);
      if (alternative_taken[line] == 0) begin
        void'(model.write(line_address(line, 0), written, 4'hF));
        if (data[line] !== 1'b0)
          fail($sformatf("line %0d tone %0d read CORR before a write and its update is still held", line, tone));
      end
      else if (alternative_taken[line] == 1) begin
        model.lines[line].copy_registers(write_first.lines[line]);
        model.lines[line].gain[tone] = new_read.gain_after;
        if (data[line] !== 1'b1)
          fail($sformatf("line %0d tone %0d read the written CORR and its update is not held", line, tone));
      end
      else begin
        fail($sformatf("line %0d tone %0d: decision matches neither CORR value", line, tone));
      end
      corr_outcomes[(alternative_taken[line] == 1) ? 1 : 0]++;
      reg_check(line_address(line, 0));
    end
    $display("FIGURE corr_write_after_read %0d", corr_outcomes[0]);
    $display("FIGURE corr_write_before_read %0d", corr_outcomes[1]);

    queue_groups(40, '1);
    wait_drain();
    check_line_registers();
    check_tables(48);
  endtask

  // Resets alone and together, in traffic and in every cycle of a transfer
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] known;
    logic [1:0]  response;
    int          status;
    int          length;
    int          line;
    int          tone;
    int          slverr_count;
    logic [18:0] target;
    logic [18:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          spare [LINES];
    power_up(1'b1);
    choose_tones(64);
    write_gains(-1, 0);
    sync_every = 3;

    // A gain word of every line that no tone uses
    for (int k = 0; k < LINES; k++) begin
      spare[k] = urange(0, 4095);
      while (in_set(k, spare[k]))
        spare[k] = (spare[k] + 1) % 4096;
      reg_write(gain_address(k, spare[k]), random32());
    end

    // Each reset in mid-traffic, with an access and a beat waiting when it ends
    for (int round = 0; round < 6; round++) begin
      queue_groups(12, '1);
      wait_cycles(urange(4, 30));
      fork
        case (round % 3)
          0:       core_reset(3);
          1:       cfg_reset(2);
          default: both_resets();
        endcase
        begin
          if (round % 3 == 1)
            wait (rst_cfg_n === 1'b0);
          else
            wait (rst_core_n === 1'b0);
          reg_check(gain_address(round, spare[round]));
        end
      join
      wait_drain();
      resolve_uncertain();
      check_line_registers();
      check_tables(16);
    end

    // Length of a plain write, in clk_core cycles
    target = gain_address(1, tone_set[1][0]);
    begin
      longint start;
      start = cycle;
      reg_write(target, model.lines[1].gain[tone_set[1][0]]);
      length = int'(cycle - start) + 4;
    end
    $display("FIGURE write_cycles %0d", length - 4);

    // A core reset in each cycle of a write and of a read
    slverr_count = 0;
    for (int offset = 0; offset < length; offset++) begin
      line = offset % LINES;
      tone = tone_set[line][offset % 16];
      target = gain_address(line, tone);
      old_value = model.lines[line].gain[tone];
      new_value = gain_word(urange(0, 12), 0);
      write_started = 1'b0;
      fork
        axi_write_raw(target, new_value, 4'hF, status, 0, 0);
        begin
          wait (write_started);
          repeat (offset) @(negedge clk_core);
          core_reset(3);
        end
      join
      if (status == 0) begin
        void'(model.write(target, new_value, 4'hF));
      end
      else if (status == 2) begin
        slverr_count++;
        lenient_word(target, old_value, new_value);
      end
      else begin
        fail($sformatf("write with a core reset at cycle %0d: response %0d", offset, status));
      end
      reg_check(target);

      read_started = 1'b0;
      fork
        axi_read_raw(target, data, status, 0);
        begin
          wait (read_started);
          repeat (offset) @(negedge clk_core);
          core_reset(3);
        end
      join
      model.read(target, expected, known, response);
      if (status == 2)
        slverr_count++;
      if (!((status == 0 && data === expected) || (status == 2 && data === 32'h0)))
        fail($sformatf("read with a core reset at cycle %0d: response %0d data %h, expected %h", offset, status, data, expected));
    end
    $display("FIGURE core_reset_slverr %0d", slverr_count);
    if (slverr_count == 0)
      fail("no transaction was answered with SLVERR when the core was reset under it");

    // A cfg reset in each cycle of a write and of a read; the next access gets its own data
    for (int offset = 0; offset < length / 2 + 2; offset++) begin
      line = offset % LINES;
      tone = tone_set[line][offset % 16];
      target = gain_address(line, tone);
      other  = gain_address((offset + 3) % LINES, tone_set[(offset + 3) % LINES][20]);
      old_value = model.lines[line].gain[tone];
      new_value = gain_word(urange(0, 12), 0);
      write_started = 1'b0;
      fork
        axi_write_raw(target, new_value, 4'hF, status, 0, 0);
        begin
          wait (write_started);
          repeat (offset) @(posedge clk_cfg);
          cfg_reset(2);
        end
      join
      reg_check(other);
      if (status == 0)
        void'(model.write(target, new_value, 4'hF));
      else if (status == -1)
        lenient_word(target, old_value, new_value);
      else
        fail($sformatf("write with a cfg reset at cycle %0d: response %0d", offset, status));
      reg_check(target);

      read_started = 1'b0;
      fork
        axi_read_raw(target, data, status, 0);
        begin
          wait (read_started);
          repeat (offset) @(posedge clk_cfg);
          cfg_reset(2);
        end
      join
      reg_check(other);
      if (status == 0 && data !== model.lines[line].gain[tone])
        fail($sformatf("read with a cfg reset at cycle %0d: data %h", offset, data));
    end

    // Both together in a transfer
    for (int offset = 0; offset < length; offset += 3) begin
      tone = tone_set[2][offset % 16];
      target = gain_address(2, tone);
      old_value = model.lines[2].gain[tone];
      new_value = gain_word(urange(0, 12), 0);
      write_started = 1'b0;
      fork
        axi_write_raw(target, new_value, 4'hF, status, 0, 0);
        begin
          wait (write_started);
          repeat (offset) @(negedge clk_core);
          both_resets();
        end
      join
      if (status == 0)
        void'(model.write(target, new_value, 4'hF));
      else
        lenient_word(target, old_value, new_value);
      reg_check(target);
    end

    // Traffic after all of it
    queue_groups(64, '1);
    wait_drain();
    check_line_registers();
    check_tables(64);
  endtask

  // A write whose effect is undefined: accept either value
  task automatic lenient_word(logic [18:0] address, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    int          status;
    axi_read_raw(address, data, status);
    if (status != 0 || !(data === old_value || data === new_value))
      fail($sformatf("word %h reads %h, neither the old %h nor the new %h", address, data, old_value, new_value));
    void'(model.write(address, data, 4'hF));
  endtask

  // -------------------------------------------------------------------------
  // Arrival orders
  // -------------------------------------------------------------------------

  // Least distance between two tones of one gain row in a line's tone order,
  // counted around the end of the symbol
  function automatic int least_row_spacing(int line);
    int size;
    int distance;
    int least;
    size  = tone_set[line].size();
    least = size;
    for (int i = 0; i < size; i++)
      for (int j = i + 1; j < size; j++)
        if ((tone_set[line][i] & 2047) == (tone_set[line][j] & 2047)) begin
          distance = j - i;
          if (size - distance < distance)
            distance = size - distance;
          if (distance < least)
            least = distance;
        end
    return least;
  endfunction

  // Pairs t and t + 2048 in blocks: spacing tones of distinct rows, then their
  // partners, so that every pair of one row is exactly spacing tones apart
  function automatic void paired_tones(int line, int pairs, int spacing);
    bit used [int];
    int tones [$];
    int row;
    while (tones.size() < pairs) begin
      row = urange(0, 2047);
      if (used.exists(row))
        continue;
      used[row] = 1'b1;
      tones.push_back(chance(50) ? row + 2048 : row);
    end
    tone_set[line].delete();
    for (int n = 0; n < pairs; n += spacing) begin
      for (int m = 0; m < spacing; m++)
        tone_set[line].push_back(tones[n + m]);
      for (int m = 0; m < spacing; m++)
        tone_set[line].push_back(tones[n + m] ^ 2048);
    end
    tone_cursor[line]  = 0;
    symbol_count[line] = 0;
  endfunction

  longint arrival_interval [LINES];

  // One pattern at full rate, then the interval of every line and the stream's stalls
  task automatic measure_arrival(string name, int groups);
    longint stalls_before;
    longint beats_before;
    longint slowest;
    longint fastest;
    stalls_before = eq_stall_cycles;
    beats_before  = eq_accept_count;
    clear_times();
    queue_groups(groups, '1);
    wait_drain(40000);
    slowest = 0;
    fastest = 0;
    for (int k = 0; k < LINES; k++) begin
      arrival_interval[k] = interval_millicycles(dec_times[k], 32);
      if (arrival_interval[k] < 0)
        fail($sformatf("%s: line %0d gave too few decisions to time", name, k));
      if (k == 0 || arrival_interval[k] > slowest)
        slowest = arrival_interval[k];
      if (k == 0 || arrival_interval[k] < fastest)
        fastest = arrival_interval[k];
    end
    $display("FIGURE arrival_%s_slowest_tone_interval_millicycles %0d", name, slowest);
    $display("FIGURE arrival_%s_fastest_tone_interval_millicycles %0d", name, fastest);
    $display("FIGURE arrival_%s_beats %0d", name, eq_accept_count - beats_before);
    $display("FIGURE arrival_%s_stall_cycles %0d", name, eq_stall_cycles - stalls_before);
  endtask

  task automatic arrival_setup();
    int tries;
    int least;
    power_up(1'b0);

    // Ascending tones with some pairs t and t + 2048, none closer than three tones
    tries = 0;
    do begin
      choose_tones(64);
      least = 64;
      for (int k = 0; k < LINES; k++)
        if (least_row_spacing(k) < least)
          least = least_row_spacing(k);
      tries++;
    end while (least < 3 && tries < 20);
    if (least < 3)
      fail("no ascending tone set kept pairs of one row three tones apart");
    $display("FIGURE arrival_ascending_least_row_spacing %0d", least);
    write_gains(-1, 0);
    for (int k = 0; k < LINES; k++)
      reg_write(line_address(k, 8), urange(0, 3));
    sync_every = 4;
    x_mode = X_MODERATE;
  endtask

  task automatic check_nothing_lost();
    for (int k = 0; k < LINES; k++)
      if (decisions_seen[k] != tones_sent[k] || samples_seen[k] != syncs_sent[k])
        fail($sformatf("line %0d: %0d of %0d decisions, %0d of %0d samples",
                       k, decisions_seen[k], tones_sent[k], samples_seen[k], syncs_sent[k]));
    check_line_registers();
    check_tables(16);
  endtask

  // Orders that keep one tone every four cycles on every line
  task automatic run_arrival();
    arrival_setup();

    // Regular pairing, lines 2p and 2p + 1 in beat p
    fixed_order = 1'b1;
    for (int k = 0; k < LINES; k++)
      line_order[k] = k;
    measure_arrival("regular", 400);
    for (int k = 0; k < LINES; k++)
      if (arrival_interval[k] > 4000)
        fail($sformatf("regular pairing: line %0d takes %0d millicycles a tone", k, arrival_interval[k]));

    // A new order of the eight lines in every group of four beats
    fixed_order = 1'b0;
    measure_arrival("shuffled", 1500);
    for (int k = 0; k < LINES; k++)
      if (arrival_interval[k] > 4000)
        fail($sformatf("shuffled lines: line %0d takes %0d millicycles a tone", k, arrival_interval[k]));

    // Pairs of one row at the least spacing that keeps the rate
    for (int k = 0; k < LINES; k++)
      paired_tones(k, 30, 3);
    write_gains(-1, 0);
    measure_arrival("spacing3", 600);
    for (int k = 0; k < LINES; k++)
      if (arrival_interval[k] > 4000)
        fail($sformatf("row pairs three apart: line %0d takes %0d millicycles a tone", k, arrival_interval[k]));
    check_nothing_lost();
  endtask

  // Orders that make a line wait for its own write-back, so the stream slows
  task automatic run_row_wait();
    int     waiting;
    longint others;
    arrival_setup();
    fixed_order = 1'b0;

    // Pairs two tones apart: each later tone of a pair waits two cycles
    for (int k = 0; k < LINES; k++)
      paired_tones(k, 30, 2);
    write_gains(-1, 0);
    measure_arrival("spacing2", 600);

    // One line with both tones of each row back to back, the others three apart
    waiting = urange(0, LINES - 1);
    for (int k = 0; k < LINES; k++)
      paired_tones(k, 30, (k == waiting) ? 1 : 3);
    write_gains(-1, 0);
    measure_arrival("back_to_back", 600);
    others = 0;
    for (int k = 0; k < LINES; k++)
      if (k != waiting && arrival_interval[k] > others)
        others = arrival_interval[k];
    $display("FIGURE arrival_back_to_back_waiting_line %0d", waiting);
    $display("FIGURE arrival_back_to_back_waiting_tone_interval_millicycles %0d", arrival_interval[waiting]);
    $display("FIGURE arrival_back_to_back_other_tone_interval_millicycles %0d", others);
    check_nothing_lost();
  endtask

  // -------------------------------------------------------------------------
  // Pilot-only tracking
  // -------------------------------------------------------------------------

  int pilot_outcomes [3];
  int pilot_switches = 0;

  // STEP with the given po, the line's own step shifts and random reserved bits
  function automatic logic [31:0] step_value(int line, bit pilot_only);
    logic [31:0] value;
    value       = random32();
    value[4:0]  = model.lines[line].gain_shift;
    value[12:8] = model.lines[line].corr_shift;
    value[16]   = pilot_only;
    return value;
  endfunction

  function automatic logic [3:0] step_strobe();
    case (urange(0, 3))
      0:       return 4'b0100;
      1:       return 4'b1111;
      2:       return 4'b0110;
      default: return 4'(urange(0, 15)) | 4'b0100;
    endcase
  endfunction

  // Tones taken before the write have passed P7 when it is sent
  task automatic pilot_prepare(int line, logic [31:0] data, logic [3:0] strobe);
    int target;
    target = decisions_seen[line] + (pilot_tracked[line] ? pilot_orders[line][0].decisions.size()
                                                         : dec_expected[line].size());
    pilot_arm(line, data, strobe);
    while (decisions_seen[line] < target)
      @(negedge clk_core);
  endtask

  task automatic pilot_send(int line, logic [31:0] data, logic [3:0] strobe);
    int status;
    axi_write_raw(line_address(line, 4), data, strobe, status);
    if (status != 0)
      fail($sformatf("STEP write of line %0d: response %0d", line, status));
    pilot_response[line] = cycle;
    void'(model.write(line_address(line, 4), data, strobe));
  endtask

  // Keep the orders that give the word read; false when none does
  function automatic bit pilot_filter(int line, logic [18:0] address, logic [31:0] data);
    pilot_order  kept [$];
    map_entry_t  entry;
    logic [31:0] expected;
    logic [31:0] mask;
    entry = decode(address);
    foreach (pilot_orders[line][n]) begin
      mask = '1;
      case (entry.region)
        REGION_GAIN:
          expected = pilot_orders[line][n].state.gain[entry.index];
        REGION_LINE:
          expected = pilot_orders[line][n].state.read_register(entry.index);
        default: begin
          expected = 32'(pilot_orders[line][n].state.held) << line;
          mask     = 32'(1) << line;
        end
      endcase
      if ((data & mask) === (expected & mask))
        kept.push_back(pilot_orders[line][n]);
    end
    if (kept.size() == 0)
      return 1'b0;
    pilot_orders[line] = kept;
    return 1'b1;
  endfunction

  // Read back every gain word that the tracked tones wrote, then CORR, STATUS and
  // ESAT, and keep the one order that gives them all
  task automatic pilot_resolve(int line, output int first_new);
    pilot_order  chosen;
    logic [31:0] data;
    logic [31:0] corr_value;
    int          status;
    int          tones [$];
    bit          held_differs;
    first_new = -1;
    if (!pilot_tracked[line])
      return;
    if (pilot_pending(line) > 0)
      fail($sformatf("line %0d: %0d outputs missing after a STEP write", line, pilot_pending(line)));
    pilot_close(line);
    foreach (pilot_tones[line][t])
      tones.push_back(t);

    // Each gain word shows the value of po that its tone took
    foreach (tones[n]) begin
      axi_read_raw(gain_address(line, tones[n]), data, status);
      if (!pilot_filter(line, gain_address(line, tones[n]), data)) begin
        fail($sformatf("line %0d tone %0d gain %h fits no order of the STEP write and the tones in flight, expected %h",
                       line, tones[n], data, pilot_orders[line][0].state.gain[tones[n]]));
        break;
      end
    end

    // The correction must follow from the same order
    axi_read_raw(line_address(line, 0), corr_value, status);
    if (!pilot_filter(line, line_address(line, 0), corr_value))
      fail($sformatf("line %0d CORR %h disagrees with the order of the gain words, expected %h (first tone on the new STEP %0d)",
                     line, corr_value, pilot_orders[line][0].state.corr, pilot_orders[line][0].first_new));
    axi_read_raw(global_address(4), data, status);
    if (!pilot_filter(line, global_address(4), data))
      fail($sformatf("line %0d STATUS %h after a STEP write, held update expected %b",
                     line, data, pilot_orders[line][0].state.held));
    axi_read_raw(line_address(line, 24), data, status);
    if (!pilot_filter(line, line_address(line, 24), data))
      fail($sformatf("line %0d ESAT %h after a STEP write, expected %h", line, data, pilot_orders[line][0].state.esat));

    chosen = pilot_orders[line][0];
    held_differs = 1'b0;
    foreach (pilot_orders[line][n])
      if (pilot_orders[line][n].state.held_i != chosen.state.held_i ||
          pilot_orders[line][n].state.held_q != chosen.state.held_q)
        held_differs = 1'b1;
    model.lines[line].copy_registers(chosen.state);
    foreach (tones[n]) begin
      model.lines[line].gain[tones[n]]          = chosen.state.gain[tones[n]];
      model.lines[line].gain_known[tones[n]]    = chosen.state.gain_known[tones[n]];
      model.lines[line].history[tones[n]]       = chosen.state.history[tones[n]];
      model.lines[line].history_known[tones[n]] = chosen.state.history_known[tones[n]];
    end
    pilot_tracked[line] = 1'b0;
    pilot_orders[line].delete();
    first_new = chosen.first_new;

    // Orders alike in every word read may still hold different updates, so the
    // held update is dropped by writing CORR back
    if (held_differs)
      reg_write(line_address(line, 0), corr_value);
  endtask

  // A symbol boundary of the line among its next few tones in the queue
  function automatic bit symbol_edge_ahead(int line, int count);
    int          found;
    bit          last_sync;
    logic [47:0] slot;
    found     = 0;
    last_sync = 1'b0;
    for (int n = 0; n < beats.size() && found <= count; n++)
      for (int j = 0; j < 2; j++) begin
        slot = j ? beats[n].slot1 : beats[n].slot0;
        if (beats[n].keep[j] && int'(slot[46:44]) == line) begin
          if (found > 0 && slot[47] != last_sync)
            return 1'b1;
          last_sync = slot[47];
          found++;
        end
      end
    return 1'b0;
  endfunction

  task automatic wait_symbol_edge(int line);
    for (int waited = 0; waited < 200 && !symbol_edge_ahead(line, 3); waited++)
      @(negedge clk_core);
  endtask

  // Offered from inside the reset, so that the port takes it in the first cycle
  // that it can
  task automatic first_step_write(int line, logic [31:0] data, logic [3:0] strobe, string name);
    longint released;
    wait (rst_core_n === 1'b0 || rst_cfg_n === 1'b0);
    fork
      pilot_send(line, data, strobe);
      begin
        wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
        released = cycle;
      end
    join
    if (write_start_cycle > released + 2)
      fail($sformatf("bench: STEP write offered %0d cycles after the %s reset", write_start_cycle - released, name));
  endtask

  function automatic logic [31:0] step_after_reset();
    logic [31:0] value;
    value       = random32();
    value[4:0]  = STEP_RESET[4:0];
    value[12:8] = STEP_RESET[12:8];
    value[16]   = 1'b1;
    return value;
  endfunction

  task automatic run_pilot();
    logic [31:0]   data;
    logic [31:0]   value;
    logic [3:0]    strobe;
    logic [7:0]    pilot_mask;
    int            line;
    int            other;
    int            tone;
    int            tries;
    int            delay;
    int            first_new;
    int            tones [$];
    logic [47:0]   slots [4];
    bit            visible;
    bit            unusable;
    slc_line_model trial_model;
    tone_result_t  result;
    power_up(1'b1);

    // Reset value, then po through every byte strobe
    check_line_registers();
    for (int k = 0; k < LINES; k++)
      for (int strobe_bits = 0; strobe_bits < 16; strobe_bits++) begin
        data = random32();
        data[16] = !model.lines[k].pilot_only;
        reg_write(line_address(k, 4), data, 4'(strobe_bits));
        reg_check(line_address(k, 4));
      end

    // Some lines on pilots only, through data and sync symbols
    choose_tones(20);
    write_gains(-1, 0);
    pilot_mask = 8'(urange(1, 254));
    for (int k = 0; k < LINES; k++) begin
      reg_write(line_address(k, 4), {15'd0, pilot_mask[k], 3'd0, 5'(urange(14, 18)), 3'd0, 5'(urange(16, 20))});
      reg_write(line_address(k, 8), urange(0, 3));
      reg_write(line_address(k, 12), urange(0, 3));
    end
    sync_every = 2;
    x_mode = X_MODERATE;
    queue_groups(20 * 6, '1);
    wait_drain();
    check_line_registers();
    check_tables(10);

    // po turned over in traffic, near the end of a symbol
    for (int segment = 0; segment < 4; segment++) begin
      queue_groups(20 * 8, '1);
      for (int n = 0; n < 4 && beats.size() > 160; n++) begin
        line = urange(0, LINES - 1);
        wait_symbol_edge(line);
        value = step_value(line, !model.lines[line].pilot_only);
        strobe = step_strobe();
        pilot_prepare(line, value, strobe);
        pilot_send(line, value, strobe);
        reg_check(line_address(line, 4));
        pilot_switches++;
      end
      wait_drain();
      for (int k = 0; k < LINES; k++)
        pilot_resolve(k, first_new);
      check_line_registers();
    end
    check_tables(20);

    // A STEP write meeting three data tones of its line in flight, then a tone
    // sent after the response
    for (int trial = 0; trial < 8 * 9; trial++) begin
      line  = trial % LINES;
      delay = 3 * (trial / LINES) - 8;
      value  = step_value(line, !model.lines[line].pilot_only);
      strobe = step_strobe();

      // Tones and inputs for which every tone moves its gain and the correction,
      // so that its gain word and CORR both show the value of po it took
      tries = 0;
      do begin
        tones.delete();
        while (tones.size() < 4) begin
          tone = tone_set[line][urange(0, tone_set[line].size() - 1)];
          unusable = model.lines[line].gain[tone][31:28] == 4'd0;
          foreach (tones[n])
            if ((tones[n] & 2047) == (tone & 2047))
              unusable = 1'b1;
          if (!unusable)
            tones.push_back(tone);
        end
        trial_model = copy_line(model.lines[line]);
        trial_model.pilot_only = 1'b0;
        visible = 1'b1;
        for (int n = 0; n < 4; n++) begin
          slots[n] = make_slot(line, tones[n], 1'b0, random_x(), random_x());
          result = trial_model.process(1'b0, tones[n], slots[n][15:0], slots[n][31:16]);
          if (result.gain_after == result.gain_before || (trial_model.held_i == 0 && trial_model.held_q == 0))
            visible = 1'b0;
        end
        tries++;
      end while (!visible && tries < 100);
      if (!visible)
        fail($sformatf("bench: line %0d found no tones whose updates show", line));

      // A negative delay holds the tones back instead of the write
      pilot_arm(line, value, strobe);
      push_beat(2'b01, slots[0], '0, (delay < 0) ? -delay : 0);
      push_beat(2'b01, slots[1], '0, 0);
      push_beat(2'b01, slots[2], '0, 0);
      if (delay > 0)
        wait_cycles(delay);
      pilot_send(line, value, strobe);
      push_beat(2'b01, slots[3], '0, 0);
      wait_drain();
      pilot_resolve(line, first_new);
      pilot_outcomes[(first_new <= 0) ? 0 : ((first_new >= 3) ? 2 : 1)]++;
    end
    $display("FIGURE pilot_traffic_switches %0d", pilot_switches);
    $display("FIGURE pilot_traffic_switches_at_symbol_edge %0d", pilot_edge_windows);
    $display("FIGURE pilot_step_before_tones %0d", pilot_outcomes[0]);
    $display("FIGURE pilot_step_between_tones %0d", pilot_outcomes[1]);
    $display("FIGURE pilot_step_after_tones %0d", pilot_outcomes[2]);
    for (int n = 0; n < 3; n++)
      if (pilot_outcomes[n] == 0)
        fail("a STEP write met its tones in flight in only some of the three ways");
    if (pilot_edge_windows == 0)
      fail("no STEP write in traffic met a symbol boundary");

    // po cleared by a core reset in traffic, and a STEP write in the first cycle after it

    // Every earlier tone has finished, so the tone log is emptied and a reset
    // leaves only later tones uncertain. The three bursts below take 32 tones of
    // each line's set of 20, and no tone comes back before its word is read.
    for (int k = 0; k < LINES; k++) begin
      tone_log[k].delete();
      reg_write(line_address(k, 4), step_value(k, 1'b1), 4'b0100);
    end
    queue_groups(12, '1);
    wait_cycles(urange(16, 32));
    line   = urange(0, LINES - 1);
    value  = step_after_reset();
    strobe = step_strobe();
    fork
      begin
        core_reset(3);
        pilot_arm(line, value, strobe);
      end
      first_step_write(line, value, strobe, "core");
    join
    wait_drain();
    pilot_resolve(line, first_new);
    resolve_uncertain();
    check_line_registers();

    // po kept through a cfg reset in traffic, and a STEP write in the first cycle after it
    other  = (line + urange(1, LINES - 1)) % LINES;
    queue_groups(8, '1);
    wait_cycles(urange(4, 12));
    value  = step_value(other, !model.lines[other].pilot_only);
    strobe = step_strobe();
    pilot_prepare(other, value, strobe);
    fork
      cfg_reset(2);
      first_step_write(other, value, strobe, "cfg");
    join
    reg_check(line_address(line, 4));
    wait_drain();
    pilot_resolve(other, first_new);
    check_line_registers();

    // Both resets in traffic, and a STEP write in the first cycle after them
    queue_groups(12, '1);
    wait_cycles(urange(16, 32));
    line   = urange(0, LINES - 1);
    value  = step_after_reset();
    strobe = step_strobe();
    fork
      begin
        both_resets();
        pilot_arm(line, value, strobe);
      end
      first_step_write(line, value, strobe, "core and cfg");
    join
    wait_drain();
    pilot_resolve(line, first_new);
    resolve_uncertain();
    check_line_registers();
    check_tables(16);
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("trace=%d", trace_line))
      trace_line = -1;
    trace_axi = $test$plusargs("trace_axi");
    prng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hBF58476D1CE4E5B9);
    model = new();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    for (int k = 0; k < LINES; k++) begin
      tones_sent[k]     = 0;
      syncs_sent[k]     = 0;
      decisions_seen[k] = 0;
      samples_seen[k]   = 0;
      tone_cursor[k]    = 0;
      symbol_count[k]   = 0;
    end
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     run_workload();
      "tables":       run_tables();
      "backpressure": run_backpressure();
      "hazards":      run_hazards();
      "loadings":     run_loadings();
      "ingress":      run_ingress();
      "sync":         run_sync();
      "correction":   run_correction();
      "resets":       run_resets();
      "arrival":      run_arrival();
      "row_wait":     run_row_wait();
      "pilot":        run_pilot();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int tones;
    tones = 0;
    for (int k = 0; k < LINES; k++)
      tones += decisions_seen[k];
    $display("FIGURE tones_checked %0d", tones);
    $display("FIGURE axi_transactions %0d", axi_transactions);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    #(real'(WATCHDOG_CYCLES) * period_ns);
    $display("watchdog: run %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
