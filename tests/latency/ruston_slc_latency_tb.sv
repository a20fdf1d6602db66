// ===========================================================================
// ruston_slc_latency_tb.sv: gain write-back and correction loop latencies
// ===========================================================================

module ruston_slc_latency_tb;

  localparam int LINES           = 8;
  localparam int WRITEBACK_LIMIT = 14;
  localparam int LOOP_LIMIT      = 8;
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

  // Instance names cannot be indexed, so each line's probes are spelled out
  `define PROBE_LINE(n) \
    for (genvar b = 0; b < 8; b++) begin : g_bank_``n \
      assign bank_enable[n][b] = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.ce_in; \
      assign bank_write[n][b]  = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.we_in; \
      assign bank_row[n][b]    = bench.dut.u_line``n.u_gain.g_bank[b].u_sram.u_macro.addr_in; \
    end \
    assign corr[n]      = {bench.dut.u_line``n.u_update.c_q, bench.dut.u_line``n.u_update.c_i}; \
    assign corr_read[n] = bench.dut.u_line``n.u_update.valid_p5;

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

    failed          = 1'b0;
    writeback_total = 0;
    writeback_max   = 0;
    writeback_min   = 1000;
    loop_total      = 0;
    loop_max        = 0;
    loop_min        = 1000;
    unmatched_tones = 0;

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

    // Worst over all lines
    $display("FIGURE gain_writeback_cycles %0d", writeback_max);
    $display("FIGURE gain_writeback_min_cycles %0d", writeback_min);
    $display("FIGURE gain_writebacks_measured %0d", writeback_total);
    $display("FIGURE correction_loop_cycles %0d", loop_max);
    $display("FIGURE correction_loop_min_cycles %0d", loop_min);
    $display("FIGURE correction_loops_measured %0d", loop_total);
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
