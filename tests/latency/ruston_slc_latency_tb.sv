// ===========================================================================
// ruston_slc_latency_tb.sv: gain write-back and correction loop latencies
// ===========================================================================

module ruston_slc_latency_tb;

  import slc_model_pkg::rnd;
  import slc_model_pkg::sat;
  import slc_model_pkg::sext;

  localparam int LINES           = 8;
  localparam int WRITEBACK_LIMIT = 14;
  localparam int LOOP_LIMIT      = 8;
  localparam int APPLY_LIMIT     = 5;
  localparam int MIN_MEASURED    = 100;

  // The top-level testbench runs the traffic and checks every output
  ruston_slc_tb bench ();

  // -------------------------------------------------------------------------
  // Probes on every line
  // -------------------------------------------------------------------------

  logic [7:0]  bank_enable [LINES];
  logic [7:0]  bank_write  [LINES];
  logic [7:0]  bank_row    [LINES][8];
  logic [31:0] corr        [LINES];
  logic        corr_read   [LINES];
  logic        corr_write  [LINES];
  logic [10:1] stage       [LINES];
  logic [11:0] stage_tone  [LINES];
  logic        update      [LINES];
  logic [4:0]  corr_shift  [LINES];

  logic signed [16:0] e_i [LINES];
  logic signed [16:0] e_q [LINES];
  logic signed [15:0] y_i [LINES];
  logic signed [15:0] y_q [LINES];

  // Instance names cannot be indexed, so each line's probes are spelled out
  `define PROBE_LINE(n) \
    for (genvar b = 0; b < 8; b++) begin : g_bank_``n \
      assign bank_enable[n][b] = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.ce_in; \
      assign bank_write[n][b]  = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.we_in; \
      assign bank_row[n][b]    = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.addr_in; \
    end \
    assign corr[n]       = {bench.dut.u_line``n.u_update.c_q, bench.dut.u_line``n.u_update.c_i}; \
    assign corr_read[n]  = bench.dut.u_line``n.u_update.valid_p5; \
    assign corr_write[n] = bench.dut.u_line``n.corr_write; \
    assign stage[n]      = bench.dut.u_line``n.valid; \
    assign stage_tone[n] = bench.dut.u_line``n.tone_p4; \
    assign update[n]     = bench.dut.u_line``n.update_p7; \
    assign corr_shift[n] = bench.dut.u_line``n.step_corr; \
    assign e_i[n]        = bench.dut.u_line``n.e_i; \
    assign e_q[n]        = bench.dut.u_line``n.e_q; \
    assign y_i[n]        = bench.dut.u_line``n.y_i; \
    assign y_q[n]        = bench.dut.u_line``n.y_q;

  `PROBE_LINE(0)
  `PROBE_LINE(1)
  `PROBE_LINE(2)
  `PROBE_LINE(3)
  `PROBE_LINE(4)
  `PROBE_LINE(5)
  `PROBE_LINE(6)
  `PROBE_LINE(7)

  `undef PROBE_LINE

  // -------------------------------------------------------------------------
  // Gain write-back: equalizer accept to the edge that writes the tone's row
  // -------------------------------------------------------------------------

  typedef struct {
    int     tone;
    longint accepted;
  } pending_t;

  pending_t pending [LINES][$];
  int       stream  [LINES][$];
  int       writeback_count [LINES];
  int       writeback_worst [LINES];
  int       writeback_best  [LINES];
  int       unmatched_writes = 0;

  initial begin
    for (int line = 0; line < LINES; line++) begin
      writeback_count[line] = 0;
      writeback_worst[line] = 0;
      writeback_best[line]  = 1000;
    end
  end

  // Values are sampled as the rising edge sees them, so a handshake or an
  // enabled macro counts at the edge that ends cycle bench.cycle.
  always @(posedge bench.clk_core) begin
    if (bench.checking && bench.eq_valid && bench.eq_ready === 1'b1)
      for (int j = 0; j < 2; j++)
        if (bench.eq_keep[j]) begin
          pending_t entry;
          entry.tone     = int'(bench.eq_data[48*j + 32 +: 12]);
          entry.accepted = bench.cycle;
          pending[int'(bench.eq_data[48*j + 44 +: 3])].push_back(entry);
          stream[int'(bench.eq_data[48*j + 44 +: 3])].push_back(entry.tone);
        end

    for (int line = 0; line < LINES; line++)
      for (int b = 0; b < 8; b++)
        if (bench.checking && bank_enable[line][b] === 1'b1 && bank_write[line][b] === 1'b1)
          record_write(line, b, int'(bank_row[line][b]));
  end

  function automatic void record_write(int line, int bank, int row);
    int latency;
    for (int n = 0; n < pending[line].size(); n++) begin
      if (pending[line][n].tone % 8 == bank && (pending[line][n].tone / 8) % 256 == row) begin
        latency = int'(bench.cycle - pending[line][n].accepted);
        if (latency > writeback_worst[line])
          writeback_worst[line] = latency;
        if (latency < writeback_best[line])
          writeback_best[line] = latency;
        writeback_count[line]++;
        pending[line].delete(n);
        return;
      end
    end
    if (pending[line].size() > 0)
      unmatched_writes++;
  endfunction

  // -------------------------------------------------------------------------
  // Correction loop: write of tone k's update to the read by tone k + 2
  // -------------------------------------------------------------------------

  logic [31:0] corr_seen    [LINES];
  longint      last_read    [LINES];
  longint      last_write   [LINES];
  int          loop_count   [LINES];
  int          loop_worst   [LINES];
  int          loop_best    [LINES];
  int          corr_changes [LINES];
  int          corr_reads   [LINES];

  initial begin
    for (int line = 0; line < LINES; line++) begin
      last_read[line]    = -1;
      last_write[line]   = -1;
      loop_count[line]   = 0;
      loop_worst[line]   = 0;
      loop_best[line]    = 1000;
      corr_changes[line] = 0;
      corr_reads[line]   = 0;
    end
  end

  // A change of CORR first seen in cycle n was written at the end of cycle n - 1.
  // An update that leaves CORR unchanged is not seen, so a read is counted only
  // when a write fell at or after the read before it.
  always @(posedge bench.clk_core) begin
    for (int line = 0; line < LINES; line++) begin
      if (bench.checking && bench.rst_core_n === 1'b1) begin
        if (corr[line] !== corr_seen[line]) begin
          last_write[line] = bench.cycle - 1;
          corr_changes[line]++;
        end
        if (corr_read[line] === 1'b1) begin
          corr_reads[line]++;
          if (last_read[line] >= 0 && last_write[line] >= last_read[line]) begin
            int loop;
            loop = int'(bench.cycle - last_write[line]);
            loop_count[line]++;
            if (loop > loop_worst[line])
              loop_worst[line] = loop;
            if (loop < loop_best[line])
              loop_best[line] = loop;
          end
          last_read[line] = bench.cycle;
        end
      end
      corr_seen[line] = corr[line];
    end
  end

  // -------------------------------------------------------------------------
  // Correction update of each tagged tone
  // -------------------------------------------------------------------------

  // A tag follows one tone from its read of c (P5) through its decision (P7)
  // to the write of c that carries its update. The write is found by value,
  // not by position, so a late update is never paired with a later tone.
  typedef struct {
    int     tone;
    longint read;
    longint decided;
    longint applied;
    bit     has_delta;
    longint delta_i;
    longint delta_q;
  } tag_t;

  tag_t        tags          [LINES][$];
  int          next_decision [LINES];
  int          next_delta    [LINES];
  int          next_apply    [LINES];
  logic [31:0] corr_before   [LINES];
  bit          wrote_before  [LINES];
  int          tag_errors = 0;

  initial begin
    for (int line = 0; line < LINES; line++) begin
      next_decision[line] = 0;
      next_delta[line]    = 0;
      next_apply[line]    = 0;
    end
  end

  function automatic void tag_error(string message);
    tag_errors++;
    if (tag_errors <= 10)
      $display("ERROR cycle %0d: %s", bench.cycle, message);
  endfunction

  function automatic logic [31:0] corrected(logic [31:0] value, longint delta_i, longint delta_q);
    logic [31:0] result;
    result[15:0]  = 16'(sat(sext(64'(value[15:0]), 16) - delta_i, 16));
    result[31:16] = 16'(sat(sext(64'(value[31:16]), 16) - delta_q, 16));
    return result;
  endfunction

  // Tones reach P5 in the order the equalizer gave them
  function automatic void tag_read(int line);
    tag_t tag;
    tag.tone      = int'(stage_tone[line]);
    tag.read      = bench.cycle;
    tag.decided   = -1;
    tag.applied   = -1;
    tag.has_delta = 1'b0;
    tag.delta_i   = 0;
    tag.delta_q   = 0;
    if (stream[line].size() == 0)
      tag_error($sformatf("line %0d tone %0d reads c with no tone accepted", line, tag.tone));
    else if (stream[line].pop_front() != tag.tone)
      tag_error($sformatf("line %0d tone %0d reads c out of stream order", line, tag.tone));
    tags[line].push_back(tag);
  endfunction

  function automatic void tag_decision(int line);
    int n;
    n = next_decision[line];
    if (n >= tags[line].size() || tags[line][n].tone != int'(stage_tone[line])) begin
      tag_error($sformatf("line %0d decides tone %0d, which has no tag", line, stage_tone[line]));
      return;
    end
    tags[line][n].decided = bench.cycle;
    next_decision[line]++;
  endfunction

  // The update that the tone's own error and y give, zero for a tone without one
  function automatic void tag_delta(int line);
    int n;
    int shift;
    n = next_delta[line];
    if (n >= next_decision[line] || tags[line][n].tone != int'(stage_tone[line])) begin
      tag_error($sformatf("line %0d forms the update of tone %0d, which has no decision", line, stage_tone[line]));
      return;
    end
    shift = int'(corr_shift[line]);
    if (update[line] === 1'b1) begin
      tags[line][n].delta_i = rnd(longint'(e_i[line]) * longint'(y_i[line]) + longint'(e_q[line]) * longint'(y_q[line]), shift);
      tags[line][n].delta_q = rnd(longint'(e_q[line]) * longint'(y_i[line]) - longint'(e_i[line]) * longint'(y_q[line]), shift);
    end
    tags[line][n].has_delta = 1'b1;
    next_delta[line]++;
  endfunction

  // A change of CORR first seen in cycle n was written at the end of cycle
  // n - 1. It is credited to the oldest open tag whose update gives it. Older
  // tags are closed unseen, which is an error unless their update leaves the
  // old value as it was.
  function automatic void tag_write(int line, logic [31:0] old_value, logic [31:0] new_value, bit software);
    longint written;
    written = bench.cycle - 1;

    // A register write discards the updates of tones that read the old value
    if (software) begin
      while (next_apply[line] < tags[line].size() && tags[line][next_apply[line]].read <= written)
        next_apply[line]++;
      return;
    end

    for (int n = next_apply[line]; n < tags[line].size() && tags[line][n].has_delta; n++) begin
      if (corrected(old_value, tags[line][n].delta_i, tags[line][n].delta_q) !== new_value)
        continue;
      for (int m = next_apply[line]; m < n; m++)
        if (corrected(old_value, tags[line][m].delta_i, tags[line][m].delta_q) !== old_value)
          tag_error($sformatf("line %0d: the update of tone %0d was not applied before that of tone %0d",
                              line, tags[line][m].tone, tags[line][n].tone));
      tags[line][n].applied = written;
      next_apply[line] = n + 1;
      return;
    end
    tag_error($sformatf("line %0d: CORR %h to %h is the update of no decided tone", line, old_value, new_value));
  endfunction

  always @(posedge bench.clk_core) begin
    for (int line = 0; line < LINES; line++) begin
      if (bench.checking && bench.rst_core_n === 1'b1) begin
        if (corr[line] !== corr_before[line])
          tag_write(line, corr_before[line], corr[line], wrote_before[line]);
        if (stage[line][5] === 1'b1)
          tag_read(line);
        if (stage[line][7] === 1'b1)
          tag_decision(line);
        if (stage[line][8] === 1'b1)
          tag_delta(line);
      end
      corr_before[line]  = corr[line];
      wrote_before[line] = corr_write[line] === 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Figures and verdict, after the testbench has finished
  // -------------------------------------------------------------------------

  final begin
    bit failed;
    int writeback_total;
    int writeback_max;
    int writeback_min;
    int loop_total;
    int loop_max;
    int loop_min;
    int unmatched_tones;
    int apply_total;
    int apply_max;
    int apply_min;
    int read_max;
    int margin_min;
    int late_updates;

    failed          = 1'b0;
    writeback_total = 0;
    writeback_max   = 0;
    writeback_min   = 1000;
    loop_total      = 0;
    loop_max        = 0;
    loop_min        = 1000;
    unmatched_tones = 0;
    apply_total     = 0;
    apply_max       = 0;
    apply_min       = 1000;
    read_max        = 0;
    margin_min      = 1000;
    late_updates    = 0;

    // Per line
    for (int line = 0; line < LINES; line++) begin
      $display("line %0d: gain write-back %0d to %0d cycles over %0d tones, correction loop %0d to %0d cycles over %0d tones",
               line, writeback_best[line], writeback_worst[line], writeback_count[line],
               loop_best[line], loop_worst[line], loop_count[line]);
      writeback_total += writeback_count[line];
      writeback_max = writeback_worst[line] > writeback_max ? writeback_worst[line] : writeback_max;
      writeback_min = writeback_best[line] < writeback_min ? writeback_best[line] : writeback_min;
      loop_total += loop_count[line];
      loop_max = loop_worst[line] > loop_max ? loop_worst[line] : loop_max;
      loop_min = loop_best[line] < loop_min ? loop_best[line] : loop_min;
      unmatched_tones += pending[line].size();
      if (writeback_count[line] < MIN_MEASURED || writeback_worst[line] > WRITEBACK_LIMIT) begin
        $display("gain write-back on line %0d: %0d measured, worst %0d cycles, limit %0d", line,
                 writeback_count[line], writeback_worst[line], WRITEBACK_LIMIT);
        failed = 1'b1;
      end
      if (loop_count[line] < MIN_MEASURED || loop_worst[line] > LOOP_LIMIT) begin
        $display("correction loop on line %0d: %0d measured, worst %0d cycles, limit %0d", line,
                 loop_count[line], loop_worst[line], LOOP_LIMIT);
        failed = 1'b1;
      end
    end

    // Tagged tones whose update changed CORR. Those followed by two tones at
    // full rate give the figures, and at any spacing the update must land
    // before the tone two ahead reads c.
    for (int line = 0; line < LINES; line++) begin
      int count;
      int line_apply_max;
      int line_apply_min;
      int line_read_max;
      int line_margin_min;
      count           = 0;
      line_apply_max  = 0;
      line_apply_min  = 1000;
      line_read_max   = 0;
      line_margin_min = 1000;
      for (int n = 0; n + 2 < tags[line].size(); n++) begin
        int apply;
        int reach;
        int margin;
        if (tags[line][n].applied < 0)
          continue;
        margin = int'(tags[line][n + 2].read - tags[line][n].applied);
        if (margin < 1) begin
          late_updates++;
          if (late_updates <= 10)
            $display("line %0d tone %0d: update written in cycle %0d, tone %0d read c in cycle %0d",
                     line, tags[line][n].tone, tags[line][n].applied, tags[line][n + 2].tone, tags[line][n + 2].read);
        end
        if (tags[line][n + 1].read - tags[line][n].read != 4 || tags[line][n + 2].read - tags[line][n + 1].read != 4)
          continue;
        apply = int'(tags[line][n].applied - tags[line][n].decided);
        reach = int'(tags[line][n + 2].read - tags[line][n].decided);
        count++;
        line_apply_max  = apply > line_apply_max ? apply : line_apply_max;
        line_apply_min  = apply < line_apply_min ? apply : line_apply_min;
        line_read_max   = reach > line_read_max ? reach : line_read_max;
        line_margin_min = margin < line_margin_min ? margin : line_margin_min;
      end
      $display("line %0d: correction applied %0d to %0d cycles after the decision, read by the tone two ahead %0d cycles after it at most and %0d after the write at least, over %0d tagged tones",
               line, line_apply_min, line_apply_max, line_read_max, line_margin_min, count);
      if (count < MIN_MEASURED || line_apply_max > APPLY_LIMIT || line_read_max > LOOP_LIMIT || line_margin_min < 1) begin
        $display("tagged correction on line %0d: %0d measured, written %0d cycles after the decision (limit %0d), read by the tone two ahead %0d cycles after the decision (limit %0d) and %0d after the write (at least 1)",
                 line, count, line_apply_max, APPLY_LIMIT, line_read_max, LOOP_LIMIT, line_margin_min);
        failed = 1'b1;
      end
      apply_total += count;
      apply_max  = line_apply_max > apply_max ? line_apply_max : apply_max;
      apply_min  = line_apply_min < apply_min ? line_apply_min : apply_min;
      read_max   = line_read_max > read_max ? line_read_max : read_max;
      margin_min = line_margin_min < margin_min ? line_margin_min : margin_min;
    end

    // Worst over all lines
    $display("FIGURE gain_writeback_cycles %0d", writeback_max);
    $display("FIGURE gain_writeback_min_cycles %0d", writeback_min);
    $display("FIGURE gain_writebacks_measured %0d", writeback_total);
    $display("FIGURE correction_loop_cycles %0d", loop_max);
    $display("FIGURE correction_loop_min_cycles %0d", loop_min);
    $display("FIGURE correction_loops_measured %0d", loop_total);
    $display("FIGURE correction_apply_cycles %0d", apply_max);
    $display("FIGURE correction_apply_min_cycles %0d", apply_min);
    $display("FIGURE correction_read_cycles %0d", read_max);
    $display("FIGURE correction_read_margin_cycles %0d", margin_min);
    $display("FIGURE correction_tags_measured %0d", apply_total);
    if (late_updates > 0 || tag_errors > 0) begin
      $display("%0d updates landed after the tone two ahead read c, %0d tagging errors", late_updates, tag_errors);
      failed = 1'b1;
    end
    if (unmatched_writes > 0 || unmatched_tones > 0) begin
      $display("%0d gain writes matched no tone, %0d tones saw no write-back", unmatched_writes, unmatched_tones);
      failed = 1'b1;
    end
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
  end

endmodule
