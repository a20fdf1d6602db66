--- a/tb/ruston_slc_tb.sv
+++ b/tb/ruston_slc_tb.sv
@@ -215,6 +215,28 @@
   int           samples_seen [LINES];
   int           dropped_tones = 0;
 
+  // Orders in which the tones of a line can meet a STEP write
+  class pilot_order;
+    slc_line_model state;
+    bit            switched;
+    int            first_new;
+    logic [31:0]   decisions [$];
+    logic [27:0]   samples [$];
+  endclass
+
+  pilot_order   pilot_orders   [LINES][$];
+  bit           pilot_tracked  [LINES];
+  bit           pilot_open     [LINES];
+  bit           pilot_mismatch [LINES];
+  longint       pilot_response [LINES];
+  logic [31:0]  pilot_data     [LINES];
+  logic [3:0]   pilot_strobe   [LINES];
+  int           pilot_window   [LINES];
+  bit           pilot_tones    [LINES][int];
+  bit           pilot_saw_sync [LINES];
+  bit           pilot_saw_data [LINES];
+  int           pilot_edge_windows = 0;
+
   function automatic void accept_tone(logic [47:0] slot);
     int           line;
     int           tone;
@@ -228,6 +250,13 @@
       fail($sformatf("bench: line %0d tone %0d uses a gain word that was never written", line, tone));
     if (uncertain[line].exists(tone))
       fail($sformatf("bench: line %0d tone %0d uses a word not resolved after a reset", line, tone));
+    if (pilot_tracked[line]) begin
+      pilot_accept(line, slot);
+      tones_sent[line]++;
+      if (sync)
+        syncs_sent[line]++;
+      return;
+    end
     entry.history_known = model.lines[line].history_known[tone] == 2'b11;
     result = model.lines[line].process(sync, tone, slot[15:0], slot[31:16]);
     dec_expected[line].push_back(result.decision);
@@ -250,10 +279,147 @@
     int count;
     count = 0;
     for (int k = 0; k < LINES; k++)
-      count += dec_expected[k].size() + rpt_expected[k].size();
+      count += dec_expected[k].size() + rpt_expected[k].size() + pilot_pending(k);
     return count;
   endfunction
 
+  function automatic int pilot_pending(int line);
+    if (!pilot_tracked[line])
+      return 0;
+    return pilot_orders[line][0].decisions.size() + pilot_orders[line][0].samples.size();
+  endfunction
+
+  function automatic slc_line_model copy_line(slc_line_model source);
+    slc_line_model copy;
+    copy = new(source.line);
+    copy.copy_registers(source);
+    copy.gain          = source.gain;
+    copy.gain_known    = source.gain_known;
+    copy.history       = source.history;
+    copy.history_known = source.history_known;
+    return copy;
+  endfunction
+
+  // From a STEP write until its line is resolved, the line's tones run on copies
+  // of the line model, one for each tone at which the write can take effect. A
+  // copy is dropped when an output disagrees with it.
+  function automatic void pilot_arm(int line, logic [31:0] data, logic [3:0] strobe);
+    pilot_order order;
+    if (!pilot_tracked[line]) begin
+      order = new();
+      order.state = copy_line(model.lines[line]);
+      pilot_orders[line].delete();
+      pilot_orders[line].push_back(order);
+      pilot_tones[line].delete();
+      pilot_tracked[line]  = 1'b1;
+      pilot_mismatch[line] = 1'b0;
+    end
+    pilot_close(line);
+    foreach (pilot_orders[line][n]) begin
+      pilot_orders[line][n].switched  = 1'b0;
+      pilot_orders[line][n].first_new = -1;
+    end
+    pilot_open[line]     = 1'b1;
+    pilot_response[line] = -1;
+    pilot_data[line]     = data;
+    pilot_strobe[line]   = strobe;
+    pilot_window[line]   = 0;
+    pilot_saw_sync[line] = 1'b0;
+    pilot_saw_data[line] = 1'b0;
+  endfunction
+
+  // Once the write is answered, every later tone takes it
+  function automatic void pilot_close(int line);
+    if (!pilot_open[line])
+      return;
+    foreach (pilot_orders[line][n])
+      if (!pilot_orders[line][n].switched) begin
+        pilot_orders[line][n].state.write_register(1, pilot_data[line], pilot_strobe[line]);
+        pilot_orders[line][n].switched  = 1'b1;
+        pilot_orders[line][n].first_new = pilot_window[line];
+      end
+    pilot_open[line] = 1'b0;
+    if (pilot_saw_sync[line] && pilot_saw_data[line])
+      pilot_edge_windows++;
+  endfunction
+
+  function automatic void pilot_accept(int line, logic [47:0] slot);
+    int           count;
+    pilot_order   order;
+    tone_result_t result;
+    if (pilot_open[line] && pilot_response[line] >= 0 && cycle > pilot_response[line])
+      pilot_close(line);
+
+    // Each order still on the old value forks here
+    if (pilot_open[line]) begin
+      pilot_saw_sync[line] |= slot[47];
+      pilot_saw_data[line] |= !slot[47];
+      count = pilot_orders[line].size();
+      for (int n = 0; n < count; n++)
+        if (!pilot_orders[line][n].switched) begin
+          order = new();
+          order.state = copy_line(pilot_orders[line][n].state);
+          order.state.write_register(1, pilot_data[line], pilot_strobe[line]);
+          order.switched  = 1'b1;
+          order.first_new = pilot_window[line];
+          order.decisions = pilot_orders[line][n].decisions;
+          order.samples   = pilot_orders[line][n].samples;
+          pilot_orders[line].push_back(order);
+        end
+    end
+
+    foreach (pilot_orders[line][n]) begin
+      result = pilot_orders[line][n].state.process(slot[47], int'(slot[43:32]), slot[15:0], slot[31:16]);
+      pilot_orders[line][n].decisions.push_back(result.decision);
+      if (result.has_sample)
+        pilot_orders[line][n].samples.push_back(result.sample);
+    end
+    pilot_window[line]++;
+    pilot_tones[line][int'(slot[43:32])] = 1'b1;
+  endfunction
+
+  function automatic void pilot_decision(int line, logic [31:0] word);
+    pilot_order  kept [$];
+    logic [31:0] expected;
+    if (pilot_orders[line][0].decisions.size() == 0) begin
+      fail($sformatf("unexpected decision %h on line %0d", word, line));
+      return;
+    end
+    expected = pilot_orders[line][0].decisions[0];
+    foreach (pilot_orders[line][n])
+      if (pilot_orders[line][n].decisions.pop_front() === word)
+        kept.push_back(pilot_orders[line][n]);
+    if (kept.size() > 0) begin
+      pilot_orders[line] = kept;
+    end
+    else if (!pilot_mismatch[line]) begin
+      fail($sformatf("line %0d decision %h fits no order of the STEP write and the tones in flight, expected %h (tone %0d)",
+                     line, word, expected, expected[23:12]));
+      pilot_mismatch[line] = 1'b1;
+    end
+  endfunction
+
+  function automatic void pilot_sample(int line, logic [27:0] sample);
+    pilot_order  kept [$];
+    logic [27:0] expected;
+    if (pilot_orders[line][0].samples.size() == 0) begin
+      fail($sformatf("unexpected report sample %h on line %0d", sample, line));
+      return;
+    end
+    expected = pilot_orders[line][0].samples[0];
+    foreach (pilot_orders[line][n])
+      if (pilot_orders[line][n].samples.pop_front() === sample)
+        kept.push_back(pilot_orders[line][n]);
+    if (kept.size() > 0) begin
+      pilot_orders[line] = kept;
+    end
+    else if (!pilot_mismatch[line]) begin
+      fail($sformatf("line %0d sample of tone %0d error %h fits no order of the STEP write and the tones in flight, expected tone %0d error %h",
+                     line, sample[27:16], sample[15:0], expected[27:16], expected[15:0]));
+      pilot_mismatch[line] = 1'b1;
+    end
+  endfunction
+
   // -------------------------------------------------------------------------
   // Equalizer stream driver
   // -------------------------------------------------------------------------
@@ -413,6 +579,11 @@
       line = int'(word[26:24]);
       if (line % 2 != j)
         fail($sformatf("decision of line %0d in slot %0d", line, j));
+      if (pilot_tracked[line] && dec_expected[line].size() == 0) begin
+        pilot_decision(line, word);
+        decisions_seen[line]++;
+        continue;
+      end
       if (dec_expected[line].size() == 0) begin
         fail($sformatf("unexpected decision %h on line %0d", word, line));
         continue;
@@ -493,6 +664,11 @@
       if (!rpt_keep[j])
         continue;
       sample = {rpt_tone[12*j +: 12], rpt_data[16*j +: 16]};
+      if (pilot_tracked[line] && rpt_expected[line].size() == 0) begin
+        pilot_sample(line, sample);
+        samples_seen[line]++;
+        continue;
+      end
       if (rpt_expected[line].size() == 0) begin
         fail($sformatf("unexpected report sample %h on line %0d", sample, line));
         continue;
@@ -2379,6 +2555,380 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Pilot-only tracking
+  // -------------------------------------------------------------------------
+
+  int pilot_outcomes [3];
+  int pilot_switches = 0;
+
+  // STEP with the given po, the line's own step shifts and random reserved bits
+  function automatic logic [31:0] step_value(int line, bit pilot_only);
+    logic [31:0] value;
+    value       = random32();
+    value[4:0]  = model.lines[line].gain_shift;
+    value[12:8] = model.lines[line].corr_shift;
+    value[16]   = pilot_only;
+    return value;
+  endfunction
+
+  function automatic logic [3:0] step_strobe();
+    case (urange(0, 3))
+      0:       return 4'b0100;
+      1:       return 4'b1111;
+      2:       return 4'b0110;
+      default: return 4'(urange(0, 15)) | 4'b0100;
+    endcase
+  endfunction
+
+  // Tones taken before the write have passed P7 when it is sent
+  task automatic pilot_prepare(int line, logic [31:0] data, logic [3:0] strobe);
+    int target;
+    target = decisions_seen[line] + (pilot_tracked[line] ? pilot_orders[line][0].decisions.size()
+                                                         : dec_expected[line].size());
+    pilot_arm(line, data, strobe);
+    while (decisions_seen[line] < target)
+      @(negedge clk_core);
+  endtask
+
+  task automatic pilot_send(int line, logic [31:0] data, logic [3:0] strobe);
+    int status;
+    axi_write_raw(line_address(line, 4), data, strobe, status);
+    if (status != 0)
+      fail($sformatf("STEP write of line %0d: response %0d", line, status));
+    pilot_response[line] = cycle;
+    void'(model.write(line_address(line, 4), data, strobe));
+  endtask
+
+  // Keep the orders that give the word read; false when none does
+  function automatic bit pilot_filter(int line, logic [18:0] address, logic [31:0] data);
+    pilot_order  kept [$];
+    map_entry_t  entry;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    entry = decode(address);
+    foreach (pilot_orders[line][n]) begin
+      mask = '1;
+      case (entry.region)
+        REGION_GAIN:
+          expected = pilot_orders[line][n].state.gain[entry.index];
+        REGION_LINE:
+          expected = pilot_orders[line][n].state.read_register(entry.index);
+        default: begin
+          expected = 32'(pilot_orders[line][n].state.held) << line;
+          mask     = 32'(1) << line;
+        end
+      endcase
+      if ((data & mask) === (expected & mask))
+        kept.push_back(pilot_orders[line][n]);
+    end
+    if (kept.size() == 0)
+      return 1'b0;
+    pilot_orders[line] = kept;
+    return 1'b1;
+  endfunction
+
+  // Read back every gain word that the tracked tones wrote, then CORR, STATUS and
+  // ESAT, and keep the one order that gives them all
+  task automatic pilot_resolve(int line, output int first_new);
+    pilot_order  chosen;
+    logic [31:0] data;
+    logic [31:0] corr_value;
+    int          status;
+    int          tones [$];
+    bit          held_differs;
+    first_new = -1;
+    if (!pilot_tracked[line])
+      return;
+    if (pilot_pending(line) > 0)
+      fail($sformatf("line %0d: %0d outputs missing after a STEP write", line, pilot_pending(line)));
+    pilot_close(line);
+    foreach (pilot_tones[line][t])
+      tones.push_back(t);
+
+    // Each gain word shows the value of po that its tone took
+    foreach (tones[n]) begin
+      axi_read_raw(gain_address(line, tones[n]), data, status);
+      if (!pilot_filter(line, gain_address(line, tones[n]), data)) begin
+        fail($sformatf("line %0d tone %0d gain %h fits no order of the STEP write and the tones in flight, expected %h",
+                       line, tones[n], data, pilot_orders[line][0].state.gain[tones[n]]));
+        break;
+      end
+    end
+
+    // The correction must follow from the same order
+    axi_read_raw(line_address(line, 0), corr_value, status);
+    if (!pilot_filter(line, line_address(line, 0), corr_value))
+      fail($sformatf("line %0d CORR %h disagrees with the order of the gain words, expected %h (first tone on the new STEP %0d)",
+                     line, corr_value, pilot_orders[line][0].state.corr, pilot_orders[line][0].first_new));
+    axi_read_raw(global_address(4), data, status);
+    if (!pilot_filter(line, global_address(4), data))
+      fail($sformatf("line %0d STATUS %h after a STEP write, held update expected %b",
+                     line, data, pilot_orders[line][0].state.held));
+    axi_read_raw(line_address(line, 24), data, status);
+    if (!pilot_filter(line, line_address(line, 24), data))
+      fail($sformatf("line %0d ESAT %h after a STEP write, expected %h", line, data, pilot_orders[line][0].state.esat));
+
+    chosen = pilot_orders[line][0];
+    held_differs = 1'b0;
+    foreach (pilot_orders[line][n])
+      if (pilot_orders[line][n].state.held_i != chosen.state.held_i ||
+          pilot_orders[line][n].state.held_q != chosen.state.held_q)
+        held_differs = 1'b1;
+    model.lines[line].copy_registers(chosen.state);
+    foreach (tones[n]) begin
+      model.lines[line].gain[tones[n]]          = chosen.state.gain[tones[n]];
+      model.lines[line].gain_known[tones[n]]    = chosen.state.gain_known[tones[n]];
+      model.lines[line].history[tones[n]]       = chosen.state.history[tones[n]];
+      model.lines[line].history_known[tones[n]] = chosen.state.history_known[tones[n]];
+    end
+    pilot_tracked[line] = 1'b0;
+    pilot_orders[line].delete();
+    first_new = chosen.first_new;
+
+    // Orders alike in every word read may still hold different updates, so the
+    // held update is dropped by writing CORR back
+    if (held_differs)
+      reg_write(line_address(line, 0), corr_value);
+  endtask
+
+  // A symbol boundary of the line among its next few tones in the queue
+  function automatic bit symbol_edge_ahead(int line, int count);
+    int          found;
+    bit          last_sync;
+    logic [47:0] slot;
+    found     = 0;
+    last_sync = 1'b0;
+    for (int n = 0; n < beats.size() && found <= count; n++)
+      for (int j = 0; j < 2; j++) begin
+        slot = j ? beats[n].slot1 : beats[n].slot0;
+        if (beats[n].keep[j] && int'(slot[46:44]) == line) begin
+          if (found > 0 && slot[47] != last_sync)
+            return 1'b1;
+          last_sync = slot[47];
+          found++;
+        end
+      end
+    return 1'b0;
+  endfunction
+
+  task automatic wait_symbol_edge(int line);
+    for (int waited = 0; waited < 200 && !symbol_edge_ahead(line, 3); waited++)
+      @(negedge clk_core);
+  endtask
+
+  // Offered from inside the reset, so that the port takes it in the first cycle
+  // that it can
+  task automatic first_step_write(int line, logic [31:0] data, logic [3:0] strobe, string name);
+    longint released;
+    wait (rst_core_n === 1'b0 || rst_cfg_n === 1'b0);
+    fork
+      pilot_send(line, data, strobe);
+      begin
+        wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
+        released = cycle;
+      end
+    join
+    if (write_start_cycle > released + 2)
+      fail($sformatf("bench: STEP write offered %0d cycles after the %s reset", write_start_cycle - released, name));
+  endtask
+
+  function automatic logic [31:0] step_after_reset();
+    logic [31:0] value;
+    value       = random32();
+    value[4:0]  = STEP_RESET[4:0];
+    value[12:8] = STEP_RESET[12:8];
+    value[16]   = 1'b1;
+    return value;
+  endfunction
+
+  task automatic run_pilot();
+    logic [31:0]   data;
+    logic [31:0]   value;
+    logic [3:0]    strobe;
+    logic [7:0]    pilot_mask;
+    int            line;
+    int            other;
+    int            tone;
+    int            tries;
+    int            delay;
+    int            first_new;
+    int            tones [$];
+    logic [47:0]   slots [4];
+    bit            visible;
+    bit            unusable;
+    slc_line_model trial_model;
+    tone_result_t  result;
+    power_up(1'b1);
+
+    // Reset value, then po through every byte strobe
+    check_line_registers();
+    for (int k = 0; k < LINES; k++)
+      for (int strobe_bits = 0; strobe_bits < 16; strobe_bits++) begin
+        data = random32();
+        data[16] = !model.lines[k].pilot_only;
+        reg_write(line_address(k, 4), data, 4'(strobe_bits));
+        reg_check(line_address(k, 4));
+      end
+
+    // Some lines on pilots only, through data and sync symbols
+    choose_tones(20);
+    write_gains(-1, 0);
+    pilot_mask = 8'(urange(1, 254));
+    for (int k = 0; k < LINES; k++) begin
+      reg_write(line_address(k, 4), {15'd0, pilot_mask[k], 3'd0, 5'(urange(14, 18)), 3'd0, 5'(urange(16, 20))});
+      reg_write(line_address(k, 8), urange(0, 3));
+      reg_write(line_address(k, 12), urange(0, 3));
+    end
+    sync_every = 2;
+    x_mode = X_MODERATE;
+    queue_groups(20 * 6, '1);
+    wait_drain();
+    check_line_registers();
+    check_tables(10);
+
+    // po turned over in traffic, near the end of a symbol
+    for (int segment = 0; segment < 4; segment++) begin
+      queue_groups(20 * 8, '1);
+      for (int n = 0; n < 4 && beats.size() > 160; n++) begin
+        line = urange(0, LINES - 1);
+        wait_symbol_edge(line);
+        value = step_value(line, !model.lines[line].pilot_only);
+        strobe = step_strobe();
+        pilot_prepare(line, value, strobe);
+        pilot_send(line, value, strobe);
+        reg_check(line_address(line, 4));
+        pilot_switches++;
+      end
+      wait_drain();
+      for (int k = 0; k < LINES; k++)
+        pilot_resolve(k, first_new);
+      check_line_registers();
+    end
+    check_tables(20);
+
+    // A STEP write meeting three data tones of its line in flight, then a tone
+    // sent after the response
+    for (int trial = 0; trial < 8 * 9; trial++) begin
+      line  = trial % LINES;
+      delay = 3 * (trial / LINES) - 8;
+      value  = step_value(line, !model.lines[line].pilot_only);
+      strobe = step_strobe();
+
+      // Tones and inputs for which every tone moves its gain and the correction,
+      // so that its gain word and CORR both show the value of po it took
+      tries = 0;
+      do begin
+        tones.delete();
+        while (tones.size() < 4) begin
+          tone = tone_set[line][urange(0, tone_set[line].size() - 1)];
+          unusable = model.lines[line].gain[tone][31:28] == 4'd0;
+          foreach (tones[n])
+            if ((tones[n] & 2047) == (tone & 2047))
+              unusable = 1'b1;
+          if (!unusable)
+            tones.push_back(tone);
+        end
+        trial_model = copy_line(model.lines[line]);
+        trial_model.pilot_only = 1'b0;
+        visible = 1'b1;
+        for (int n = 0; n < 4; n++) begin
+          slots[n] = make_slot(line, tones[n], 1'b0, random_x(), random_x());
+          result = trial_model.process(1'b0, tones[n], slots[n][15:0], slots[n][31:16]);
+          if (result.gain_after == result.gain_before || (trial_model.held_i == 0 && trial_model.held_q == 0))
+            visible = 1'b0;
+        end
+        tries++;
+      end while (!visible && tries < 100);
+      if (!visible)
+        fail($sformatf("bench: line %0d found no tones whose updates show", line));
+
+      // A negative delay holds the tones back instead of the write
+      pilot_arm(line, value, strobe);
+      push_beat(2'b01, slots[0], '0, (delay < 0) ? -delay : 0);
+      push_beat(2'b01, slots[1], '0, 0);
+      push_beat(2'b01, slots[2], '0, 0);
+      if (delay > 0)
+        wait_cycles(delay);
+      pilot_send(line, value, strobe);
+      push_beat(2'b01, slots[3], '0, 0);
+      wait_drain();
+      pilot_resolve(line, first_new);
+      pilot_outcomes[(first_new <= 0) ? 0 : ((first_new >= 3) ? 2 : 1)]++;
+    end
+    $display("FIGURE pilot_traffic_switches %0d", pilot_switches);
+    $display("FIGURE pilot_traffic_switches_at_symbol_edge %0d", pilot_edge_windows);
+    $display("FIGURE pilot_step_before_tones %0d", pilot_outcomes[0]);
+    $display("FIGURE pilot_step_between_tones %0d", pilot_outcomes[1]);
+    $display("FIGURE pilot_step_after_tones %0d", pilot_outcomes[2]);
+    for (int n = 0; n < 3; n++)
+      if (pilot_outcomes[n] == 0)
+        fail("a STEP write met its tones in flight in only some of the three ways");
+    if (pilot_edge_windows == 0)
+      fail("no STEP write in traffic met a symbol boundary");
+
+    // po cleared by a core reset in traffic, and a STEP write in the first cycle after it
+
+    // Every earlier tone has finished, so the tone log is emptied and a reset
+    // leaves only later tones uncertain. The three bursts below take 32 tones of
+    // each line's set of 20, and no tone comes back before its word is read.
+    for (int k = 0; k < LINES; k++) begin
+      tone_log[k].delete();
+      reg_write(line_address(k, 4), step_value(k, 1'b1), 4'b0100);
+    end
+    queue_groups(12, '1);
+    wait_cycles(urange(16, 32));
+    line   = urange(0, LINES - 1);
+    value  = step_after_reset();
+    strobe = step_strobe();
+    fork
+      begin
+        core_reset(3);
+        pilot_arm(line, value, strobe);
+      end
+      first_step_write(line, value, strobe, "core");
+    join
+    wait_drain();
+    pilot_resolve(line, first_new);
+    resolve_uncertain();
+    check_line_registers();
+
+    // po kept through a cfg reset in traffic, and a STEP write in the first cycle after it
+    other  = (line + urange(1, LINES - 1)) % LINES;
+    queue_groups(8, '1);
+    wait_cycles(urange(4, 12));
+    value  = step_value(other, !model.lines[other].pilot_only);
+    strobe = step_strobe();
+    pilot_prepare(other, value, strobe);
+    fork
+      cfg_reset(2);
+      first_step_write(other, value, strobe, "cfg");
+    join
+    reg_check(line_address(line, 4));
+    wait_drain();
+    pilot_resolve(other, first_new);
+    check_line_registers();
+
+    // Both resets in traffic, and a STEP write in the first cycle after them
+    queue_groups(12, '1);
+    wait_cycles(urange(16, 32));
+    line   = urange(0, LINES - 1);
+    value  = step_after_reset();
+    strobe = step_strobe();
+    fork
+      begin
+        both_resets();
+        pilot_arm(line, value, strobe);
+      end
+      first_step_write(line, value, strobe, "core and cfg");
+    join
+    wait_drain();
+    pilot_resolve(line, first_new);
+    resolve_uncertain();
+    check_line_registers();
+    check_tables(16);
+  endtask
+
+  // -------------------------------------------------------------------------
   // Main
   // -------------------------------------------------------------------------
 
@@ -2418,6 +2968,7 @@
       "resets":       run_resets();
       "arrival":      run_arrival();
       "row_wait":     run_row_wait();
+      "pilot":        run_pilot();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
