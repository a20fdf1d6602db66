// ===========================================================================
// gain_tbl.sv: gain table on eight 256x64 macros
// ===========================================================================

module gain_tbl (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         mem_read,
  input  logic [7:0]         mem_write,
  input  logic [7:0]         mem_row,
  input  logic               mem_access,
  input  logic               valid_p2,
  input  logic               half_p2,
  input  logic               valid_p6,
  input  logic               half_p10,
  input  logic [3:0]         loading_p10,
  input  logic signed [13:0] gain_new_i,
  input  logic signed [13:0] gain_new_q,
  input  logic               access_capture,
  input  logic               access_half,
  input  logic [31:0]        access_wdata,
  input  logic [3:0]         access_wstrb,
  output logic signed [13:0] g_i,
  output logic signed [13:0] g_q,
  output logic [3:0]         loading,
  output logic [31:0]        access_word
);

  logic [63:0] read_data [0:7];
  logic [63:0] write_data;
  logic [7:0]  read_select;
  logic [63:0] read_row;
  logic [31:0] tone_word;
  logic [31:0] other_word_p2;
  logic [31:0] other_word_p6;
  logic [31:0] tone_new_word;
  logic [63:0] tone_row;
  logic [63:0] access_row;
  logic [31:0] access_merged;
  logic [63:0] access_new_row;
  logic        p2_clk;
  logic        p6_clk;
  logic        access_clk;

  // Checks start at the first reset, so that no assertion fires from the
  // random start state of a gate-level run
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic macro_clk;

    clk_gate u_gate (
      .clk         (clk_core),
      .enable      (mem_read[bank] | mem_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    sram_256x64 u_sram (
      .clk          (macro_clk),
      .read         (mem_read[bank]),
      .write        (mem_write[bank]),
      .row          (mem_row),
      .write_data   (write_data),
      .read_data    (read_data[bank])
    );

    // One operation per macro edge, checked on the free-running clock,
    // since a check on the gated macro clock fires at time 0 of a
    // gate-level run from a random start
    one_operation: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
      !(mem_read[bank] && mem_write[bank]));
  end

  // One gain macro per edge
  one_macro: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    $onehot0(mem_read | mem_write));

  // -------------------------------------------------------------------------
  // Read row select
  // -------------------------------------------------------------------------

  // Each macro holds rd_out between its own edges, because its clock is
  // gated, so the bank of the last read selects the row one cycle later.
  always_ff @(posedge clk_core) begin
    read_select <= mem_read;
  end

  always_comb begin
    read_row = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (read_select[bank])
        read_row = read_row | read_data[bank];
    end
  end

  // -------------------------------------------------------------------------
  // Tone word at P2
  // -------------------------------------------------------------------------

  assign tone_word = half_p2 ? read_row[63:32] : read_row[31:0];

  clk_gate u_p2_gate (
    .clk         (clk_core),
    .enable      (valid_p2),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    g_i           <= tone_word[13:0];
    g_q           <= tone_word[27:14];
    loading       <= tone_word[31:28];
    other_word_p2 <= half_p2 ? read_row[31:0] : read_row[63:32];
  end

  // -------------------------------------------------------------------------
  // Other word held to the write-back
  // -------------------------------------------------------------------------

  clk_gate u_p6_gate (
    .clk         (clk_core),
    .enable      (valid_p6),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    other_word_p6 <= other_word_p2;
  end

  // -------------------------------------------------------------------------
  // Table access row
  // -------------------------------------------------------------------------

  clk_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access_capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_row <= read_row;
  end

  assign access_word = access_half ? access_row[63:32] : access_row[31:0];

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe
    assign access_merged[8*byte_index +: 8] = access_wstrb[byte_index]
                                            ? access_wdata[8*byte_index +: 8]
                                            : access_word[8*byte_index +: 8];
  end

  assign access_new_row = access_half
                        ? {access_merged, access_row[31:0]}
                        : {access_row[63:32], access_merged};

  // -------------------------------------------------------------------------
  // Write row
  // -------------------------------------------------------------------------

  assign tone_new_word = {loading_p10, gain_new_q, gain_new_i};
  assign tone_row      = half_p10 ? {tone_new_word, other_word_p6} : {other_word_p6, tone_new_word};
  assign write_data    = mem_access ? access_new_row : tone_row;

endmodule
