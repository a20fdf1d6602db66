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

  logic [2:0]  decision_valid;
  logic [28:0] decision_data [0:2];
  logic [2:0]  decision_kept;
  logic [2:0]  decision_slot;
  logic        decision_pop;
  logic [1:0]  decision_reserved;

  logic [2:0]  report_valid;
  logic [27:0] report_data [0:2];
  logic [2:0]  report_kept;
  logic [2:0]  report_slot;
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

  assign decision_kept = decision_pop ? {1'b0, decision_valid[2:1]} : decision_valid;

  always_comb begin
    decision_slot = '0;
    if (decision_push) begin
      if (!decision_kept[0])
        decision_slot[0] = 1'b1;
      else if (!decision_kept[1])
        decision_slot[1] = 1'b1;
      else
        decision_slot[2] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      decision_valid <= '0;
    else
      decision_valid <= decision_kept | decision_slot;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_decision
    always_ff @(posedge clk_core) begin
      if (decision_slot[slot])
        decision_data[slot] <= decision_in;
      else if (decision_pop && slot < 2)
        decision_data[slot] <= decision_data[(slot + 1) % 3];
    end
  end

  assign dec_valid = decision_valid[0];
  assign dec_word  = decision_data[0];

  // -------------------------------------------------------------------------
  // Report FIFO
  // -------------------------------------------------------------------------

  assign report_kept = report_pop ? {1'b0, report_valid[2:1]} : report_valid;

  always_comb begin
    report_slot = '0;
    if (report_push) begin
      if (!report_kept[0])
        report_slot[0] = 1'b1;
      else if (!report_kept[1])
        report_slot[1] = 1'b1;
      else
        report_slot[2] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      report_valid <= '0;
    else
      report_valid <= report_kept | report_slot;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_report
    always_ff @(posedge clk_core) begin
      if (report_slot[slot])
        report_data[slot] <= report_in;
      else if (report_pop && slot < 2)
        report_data[slot] <= report_data[(slot + 1) % 3];
    end
  end

  assign rpt_valid  = report_valid[0];
  assign rpt_sample = report_data[0];

  // Entries are reserved before they are pushed
  decision_no_overflow: assert property (@(posedge clk_core) disable iff (!rst_n) !(decision_push && decision_kept[2]));
  report_no_overflow: assert property (@(posedge clk_core) disable iff (!rst_n) !(report_push && report_kept[2]));

endmodule
