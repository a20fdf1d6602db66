// ===========================================================================
// ruston_slc_latency_tb.sv: gain write-back and correction loop latencies
// ===========================================================================

module ruston_slc_latency_tb;

  localparam int WRITEBACK_LIMIT = 14;
  localparam int LOOP_LIMIT      = 8;

  // The top-level testbench runs the traffic and checks every output
  ruston_slc_tb bench ();

  // -------------------------------------------------------------------------
  // Probes on line 0
  // -------------------------------------------------------------------------

  logic [7:0] bank_enable;
  logic [7:0] bank_write;
  logic [7:0] bank_row [8];

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign bank_enable[b] = bench.dut.u_line0.u_gain.g_bank[b].u_sram.u_macro.ce_in;
    assign bank_write[b]  = bench.dut.u_line0.u_gain.g_bank[b].u_sram.u_macro.we_in;
    assign bank_row[b]    = bench.dut.u_line0.u_gain.g_bank[b].u_sram.u_macro.addr_in;
  end

  wire [31:0] corr       = {bench.dut.u_line0.u_update.c_q, bench.dut.u_line0.u_update.c_i};
  wire        corr_read  = bench.dut.u_line0.u_update.valid_p5;

  // -------------------------------------------------------------------------
  // Gain write-back: equalizer accept to the edge that writes the tone's row
  // -------------------------------------------------------------------------

  typedef struct {
    int     tone;
    longint accepted;
  } pending_t;

  pending_t pending [$];
  int       writeback_count = 0;
  int       writeback_worst = 0;
  int       writeback_best  = 1000;
  int       unmatched_writes = 0;

  // Values are sampled as the rising edge sees them, so a handshake or an
  // enabled macro counts at the edge that ends cycle bench.cycle.
  always @(posedge bench.clk_core) begin
    if (bench.checking && bench.eq_valid && bench.eq_ready === 1'b1)
      for (int j = 0; j < 2; j++)
        if (bench.eq_keep[j] && bench.eq_data[48*j + 44 +: 3] == 3'd0) begin
          pending_t entry;
          entry.tone     = int'(bench.eq_data[48*j + 32 +: 12]);
          entry.accepted = bench.cycle;
          pending.push_back(entry);
        end

    for (int b = 0; b < 8; b++)
      if (bench.checking && bank_enable[b] === 1'b1 && bank_write[b] === 1'b1)
        record_write(b, int'(bank_row[b]));
  end

  function automatic void record_write(int bank, int row);
    int latency;
    for (int n = 0; n < pending.size(); n++) begin
      if (pending[n].tone % 8 == bank && (pending[n].tone / 8) % 256 == row) begin
        latency = int'(bench.cycle - pending[n].accepted);
        if (latency > writeback_worst)
          writeback_worst = latency;
        if (latency < writeback_best)
          writeback_best = latency;
        writeback_count++;
        pending.delete(n);
        return;
      end
    end
    if (pending.size() > 0)
      unmatched_writes++;
  endfunction

  // -------------------------------------------------------------------------
  // Correction loop: write of tone k's update to the read by tone k + 2
  // -------------------------------------------------------------------------

  logic [31:0] corr_seen;
  longint      read_cycles [$];
  longint      last_write = -1;
  int          loop_count = 0;
  int          loop_worst = 0;
  int          loop_best  = 1000;

  // A change of CORR first seen in cycle n was written at the end of cycle n - 1.
  // An update that leaves CORR unchanged is not seen, so a read is counted only
  // when a write fell at or after the read before it.
  int corr_changes = 0;
  int corr_reads = 0;

  always @(posedge bench.clk_core) begin
    if (bench.checking && bench.rst_core_n === 1'b1) begin
      if (corr !== corr_seen) begin
        last_write = bench.cycle - 1;
        corr_changes++;
      end
      if (corr_read === 1'b1) begin
        corr_reads++;
        read_cycles.push_back(bench.cycle);
        if (read_cycles.size() >= 2 && last_write >= read_cycles[read_cycles.size() - 2]) begin
          int loop;
          loop = int'(bench.cycle - last_write);
          loop_count++;
          if (loop > loop_worst)
            loop_worst = loop;
          if (loop < loop_best)
            loop_best = loop;
        end
      end
    end
    corr_seen = corr;
  end

  // -------------------------------------------------------------------------
  // Figures and verdict, after the testbench has finished
  // -------------------------------------------------------------------------

  final begin
    bit failed;
    failed = 1'b0;
    $display("FIGURE gain_writeback_cycles %0d", writeback_worst);
    $display("FIGURE gain_writeback_min_cycles %0d", writeback_best);
    $display("FIGURE gain_writebacks_measured %0d", writeback_count);
    $display("FIGURE correction_loop_cycles %0d", loop_worst);
    $display("FIGURE correction_loop_min_cycles %0d", loop_best);
    $display("FIGURE correction_loops_measured %0d", loop_count);
    $display("correction register: %0d changes, %0d reads", corr_changes, corr_reads);
    if (writeback_count < 100 || writeback_worst > WRITEBACK_LIMIT) begin
      $display("gain write-back: %0d measured, worst %0d cycles, limit %0d", writeback_count, writeback_worst,
               WRITEBACK_LIMIT);
      failed = 1'b1;
    end
    if (loop_count < 100 || loop_worst > LOOP_LIMIT) begin
      $display("correction loop: %0d measured, worst %0d cycles, limit %0d", loop_count, loop_worst, LOOP_LIMIT);
      failed = 1'b1;
    end
    if (unmatched_writes > 0 || pending.size() > 0) begin
      $display("%0d gain writes matched no tone, %0d tones saw no write-back", unmatched_writes, pending.size());
      failed = 1'b1;
    end
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
  end

endmodule
