// ===========================================================================
// err_hist.sv: error history on four 256x64 macros
// ===========================================================================

module err_hist (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        mem_read,
  input  logic [3:0]        mem_write,
  input  logic [7:0]        mem_row,
  input  logic              mem_access,
  input  logic              merge_p8,
  input  logic [1:0]        bank_p8,
  input  logic [1:0]        quarter_p8,
  input  logic signed [7:0] q_i,
  input  logic signed [7:0] q_q,
  input  logic              access_capture,
  input  logic [1:0]        access_quarter,
  input  logic [15:0]       access_wdata,
  input  logic [1:0]        access_wstrb,
  output logic [15:0]       access_word
);

  logic [63:0] read_data [0:3];
  logic [63:0] write_data;
  logic [3:0]  read_select;
  logic [63:0] read_row;
  logic [63:0] tone_row;
  logic [63:0] merged_row;
  logic [63:0] merged_row_p8;
  logic [63:0] access_row;
  logic [15:0] access_merged;
  logic [63:0] access_new_row;
  logic        merge_clk;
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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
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

  // One history macro per edge
  one_macro: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    $onehot0(mem_read | mem_write));

  // -------------------------------------------------------------------------
  // Tone merge at P8
  // -------------------------------------------------------------------------

  // The row read at P6 stays on the macro's rd_out through P8, because the
  // sequencer keeps every history edge of P7 free.
  assign tone_row = read_data[bank_p8];

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (quarter_p8 == 2'(quarter))
        merged_row[16*quarter +: 16] = {q_q, q_i};
      else
        merged_row[16*quarter +: 16] = tone_row[16*quarter +: 16];
    end
  end

  clk_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (merge_p8),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_row_p8 <= merged_row;
  end

  // -------------------------------------------------------------------------
  // Table access row
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    read_select <= mem_read;
  end

  always_comb begin
    read_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (read_select[bank])
        read_row = read_row | read_data[bank];
    end
  end

  clk_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access_capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_row <= read_row;
  end

  assign access_word = access_row[16*access_quarter +: 16];

  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_strobe
    assign access_merged[8*byte_index +: 8] = access_wstrb[byte_index]
                                            ? access_wdata[8*byte_index +: 8]
                                            : access_word[8*byte_index +: 8];
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (access_quarter == 2'(quarter))
        access_new_row[16*quarter +: 16] = access_merged;
      else
        access_new_row[16*quarter +: 16] = access_row[16*quarter +: 16];
    end
  end

  // -------------------------------------------------------------------------
  // Write row
  // -------------------------------------------------------------------------

  assign write_data = mem_access ? access_new_row : merged_row_p8;

endmodule
