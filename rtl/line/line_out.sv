// ===========================================================================
// line_out.sv: decision and report FIFOs with start reservations
// ===========================================================================

module line_out (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        reserve_decision,
  input  logic        reserve_report,
  output logic        decision_room,
  output logic        report_room,
  input  logic        decision_push,
  input  logic [28:0] decision_in,
  input  logic        report_push,
  input  logic [27:0] report_in,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [28:0] dec_word,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [27:0] rpt_sample
);

  logic        decision_valid;
  logic [28:0] decision_head;
  logic [28:0] decision_spare [0:1];
  logic [1:0]  decision_count;
  logic        decision_first;
  logic        decision_load;
  logic        decision_take;
  logic        decision_store;
  logic        decision_pop;
  logic [1:0]  decision_reserved;

  logic        report_valid;
  logic [27:0] report_head;
  logic [27:0] report_spare [0:1];
  logic [1:0]  report_count;
  logic        report_first;
  logic        report_load;
  logic        report_take;
  logic        report_store;
  logic        report_pop;
  logic [1:0]  report_reserved;

  // -------------------------------------------------------------------------
  // Reservations
  // -------------------------------------------------------------------------

  // A reservation is taken when a tone starts and returned when its word or
  // sample leaves, so a tone in flight always finds its entry free.
  assign decision_pop = dec_valid & dec_ready;
  assign report_pop   = rpt_valid & rpt_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      decision_reserved <= '0;
      report_reserved   <= '0;
    end else begin
      decision_reserved <= decision_reserved + 2'(reserve_decision) - 2'(decision_pop);
      report_reserved   <= report_reserved + 2'(reserve_report) - 2'(report_pop);
    end
  end

  assign decision_room = decision_reserved != 2'd3;
  assign report_room   = report_reserved != 2'd3;

  // -------------------------------------------------------------------------
  // Decision FIFO
  // -------------------------------------------------------------------------

  // The head register drives the port, and two spare entries stand behind
  // it. The merge's ready arrives late, so it only enables the head and
  // moves two small counters. A pushed word is always written into the next
  // spare entry, which is free because every entry was reserved, and counts
  // only when it cannot go to the head at once.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_count <= '0;
      decision_first <= 1'b0;
    end else begin
      if (decision_load)
        decision_valid <= decision_count != 2'd0 || decision_push;
      decision_count <= decision_count + 2'(decision_store) - 2'(decision_take);
      if (decision_take)
        decision_first <= !decision_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decision_push)
      decision_spare[decision_first ^ (decision_count != 2'd0)] <= decision_in;
    if (decision_load)
      decision_head <= decision_count != 2'd0 ? decision_spare[decision_first] : decision_in;
  end

  assign decision_load  = !decision_valid || dec_ready;
  assign decision_take  = decision_load && decision_count != 2'd0;
  assign decision_store = decision_push && !(decision_load && decision_count == 2'd0);

  assign dec_valid = decision_valid;
  assign dec_word  = decision_head;

  // -------------------------------------------------------------------------
  // Report FIFO
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_count <= '0;
      report_first <= 1'b0;
    end else begin
      if (report_load)
        report_valid <= report_count != 2'd0 || report_push;
      report_count <= report_count + 2'(report_store) - 2'(report_take);
      if (report_take)
        report_first <= !report_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (report_push)
      report_spare[report_first ^ (report_count != 2'd0)] <= report_in;
    if (report_load)
      report_head <= report_count != 2'd0 ? report_spare[report_first] : report_in;
  end

  assign report_load  = !report_valid || rpt_ready;
  assign report_take  = report_load && report_count != 2'd0;
  assign report_store = report_push && !(report_load && report_count == 2'd0);

  assign rpt_valid  = report_valid;
  assign rpt_sample = report_head;

  // Checks start at the first reset, so that no assertion fires from the
  // random start state of a gate-level run
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Entries are reserved before they are pushed
  decision_no_overflow: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    !(decision_store && decision_count == 2'd2));
  report_no_overflow: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    !(report_store && report_count == 2'd2));

endmodule
