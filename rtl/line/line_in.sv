// ===========================================================================
// line_in.sv: four-entry tone buffer with credit return
// ===========================================================================

module line_in (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        tone_valid,
  input  logic [44:0] tone_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [44:0] head_data,
  output logic        tone_credit
);

  logic [3:0]  entry_valid;
  logic [44:0] entry_data [0:3];
  logic [3:0]  kept_valid;
  logic [3:0]  write_slot;

  // -------------------------------------------------------------------------
  // Entry control
  // -------------------------------------------------------------------------

  // Entry 0 is the head. A pop shifts every entry down, and a new tone goes
  // into the lowest entry left free.
  assign kept_valid = pop ? {1'b0, entry_valid[3:1]} : entry_valid;

  always_comb begin
    write_slot = '0;
    if (tone_valid) begin
      if (!kept_valid[0])
        write_slot[0] = 1'b1;
      else if (!kept_valid[1])
        write_slot[1] = 1'b1;
      else if (!kept_valid[2])
        write_slot[2] = 1'b1;
      else
        write_slot[3] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid <= '0;
      tone_credit <= 1'b0;
    end else begin
      entry_valid <= kept_valid | write_slot;
      tone_credit <= pop;
    end
  end

  // -------------------------------------------------------------------------
  // Entry data
  // -------------------------------------------------------------------------

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (write_slot[slot])
        entry_data[slot] <= tone_data;
      else if (pop && slot < 3)
        entry_data[slot] <= entry_data[(slot + 1) % 4];
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data  = entry_data[0];

  // Checks start at the first reset, so that no assertion fires from the
  // random start state of a gate-level run
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Four credits at the top keep the buffer from overflowing
  no_overflow: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1) !(tone_valid && kept_valid[3]));

endmodule
