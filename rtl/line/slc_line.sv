// ===========================================================================
// slc_line.sv: one line partition of Ruston-SLC
// ===========================================================================

module slc_line (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        tone_valid,
  input  logic [44:0] tone_data,
  output logic        tone_credit,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [28:0] dec_word,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [27:0] rpt_sample,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [1:0]  acc_space,
  input  logic [11:0] acc_index,
  input  logic [31:0] acc_wdata,
  input  logic [3:0]  acc_wstrb,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        held_update,
  output logic        busy
);

  logic        head_valid;
  logic [44:0] head_data;
  logic        start;
  logic        decision_room;
  logic        report_room;
  logic [10:0] valid;
  logic [11:0] tone_p0;
  logic [11:0] tone_p4;
  logic [11:0] tone_p8;
  logic        sync_p4;
  logic [31:0] x_p0;
  logic [7:0]  gain_read;
  logic [7:0]  gain_write;
  logic [7:0]  gain_row;
  logic [3:0]  hist_read;
  logic [3:0]  hist_write;
  logic [7:0]  hist_row;
  logic signed [13:0] g_i;
  logic signed [13:0] g_q;
  logic [3:0]  loading;
  logic [31:0] gain_word;
  logic [15:0] hist_word;

  assign scan_out    = '0;
  assign held_update = 1'b0;
  assign busy        = |valid;

  line_in u_in (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .pop         (start),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .tone_credit (tone_credit)
  );

  line_seq u_seq (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .start         (start),
    .decision_room (decision_room),
    .report_room   (report_room),
    .valid         (valid),
    .tone_p0       (tone_p0),
    .tone_p4       (tone_p4),
    .tone_p8       (tone_p8),
    .sync_p4       (sync_p4),
    .x_p0          (x_p0),
    .gain_read     (gain_read),
    .gain_write    (gain_write),
    .gain_row      (gain_row),
    .hist_read     (hist_read),
    .hist_write    (hist_write),
    .hist_row      (hist_row),
    .acc_valid     (acc_valid),
    .acc_done      (acc_done),
    .acc_rdata     ()
  );

  gain_tbl u_gain (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .mem_read       (gain_read),
    .mem_write      (gain_write),
    .mem_row        (gain_row),
    .mem_access     (1'b0),
    .valid_p2       (valid[2]),
    .half_p2        (tone_p0[11]),
    .valid_p6       (valid[6]),
    .half_p10       (tone_p8[11]),
    .loading_p10    (loading),
    .gain_new_i     (g_i + 14'sd1),
    .gain_new_q     (g_q ^ x_p0[13:0]),
    .access_capture (1'b0),
    .access_half    (acc_index[11]),
    .access_wdata   (acc_wdata),
    .access_wstrb   (acc_wstrb),
    .g_i            (g_i),
    .g_q            (g_q),
    .loading        (loading),
    .access_word    (gain_word)
  );

  err_hist u_hist (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .mem_read       (hist_read),
    .mem_write      (hist_write),
    .mem_row        (hist_row),
    .mem_access     (1'b0),
    .merge_p8       (valid[8]),
    .bank_p8        (tone_p4[1:0]),
    .quarter_p8     (tone_p4[11:10]),
    .q_i            (g_i[7:0]),
    .q_q            (g_q[7:0]),
    .access_capture (1'b0),
    .access_quarter (acc_index[11:10]),
    .access_wdata   (acc_wdata[15:0]),
    .access_wstrb   (acc_wstrb[1:0]),
    .access_word    (hist_word)
  );

  assign acc_rdata = gain_word ^ {16'd0, hist_word};

  line_out u_out (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .reserve_decision (start),
    .reserve_report   (start & head_data[44]),
    .decision_room    (decision_room),
    .report_room      (report_room),
    .decision_push    (valid[8]),
    .decision_in      ({loading, sync_p4, tone_p4, g_i[11:0]}),
    .report_push      (valid[8]),
    .report_in        ({tone_p4, g_q[7:0], g_i[7:0]}),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_word         (dec_word),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_sample       (rpt_sample)
  );

endmodule
