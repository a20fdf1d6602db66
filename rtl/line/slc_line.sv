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

  // -------------------------------------------------------------------------
  // Nets
  // -------------------------------------------------------------------------

  logic               head_valid;
  logic [44:0]        head_data;
  logic               start;
  logic               decision_room;
  logic               report_room;
  logic [10:1]        valid;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [11:0]        tone_p0;
  logic [11:0]        tone_p4;
  logic [11:0]        tone_p8;
  logic               sync_p4;
  logic [3:0]         loading_p2;
  logic [3:0]         loading_p6;
  logic               update_p7;

  logic [7:0]         gain_read;
  logic [7:0]         gain_write;
  logic [7:0]         gain_row;
  logic               gain_access;
  logic               gain_capture;
  logic [31:0]        gain_word;
  logic [3:0]         hist_read;
  logic [3:0]         hist_write;
  logic [7:0]         hist_row;
  logic               hist_access;
  logic               hist_capture;
  logic [15:0]        hist_word;

  logic signed [13:0] g_i;
  logic signed [13:0] g_q;
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] p_i;
  logic signed [15:0] p_q;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic [11:0]        decision;
  logic signed [16:0] e_i;
  logic signed [16:0] e_q;
  logic signed [7:0]  q_i;
  logic signed [7:0]  q_q;
  logic               q_clip;
  logic signed [13:0] gain_new_i;
  logic signed [13:0] gain_new_q;

  logic               corr_write;
  logic [11:0]        access_index;
  logic [31:0]        access_wdata;
  logic [3:0]         access_wstrb;
  logic [4:0]         step_gain;
  logic [4:0]         step_corr;
  logic [1:0]         probe;
  logic [3:0]         rshift;

  // Chains are stitched in layout
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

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
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .start         (start),
    .decision_room (decision_room),
    .report_room   (report_room),
    .valid         (valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .tone_p0       (tone_p0),
    .tone_p4       (tone_p4),
    .tone_p8       (tone_p8),
    .sync_p4       (sync_p4),
    .loading_p2    (loading_p2),
    .loading_p6    (loading_p6),
    .update_p7     (update_p7),
    .q_clip        (q_clip),
    .gain_read     (gain_read),
    .gain_write    (gain_write),
    .gain_row      (gain_row),
    .gain_access   (gain_access),
    .gain_capture  (gain_capture),
    .gain_word     (gain_word),
    .hist_read     (hist_read),
    .hist_write    (hist_write),
    .hist_row      (hist_row),
    .hist_access   (hist_access),
    .hist_capture  (hist_capture),
    .hist_word     (hist_word),
    .c_i           (c_i),
    .c_q           (c_q),
    .corr_write    (corr_write),
    .step_gain     (step_gain),
    .step_corr     (step_corr),
    .probe         (probe),
    .rshift        (rshift),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_space     (acc_space),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_wstrb     (acc_wstrb),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .busy          (busy)
  );

  // -------------------------------------------------------------------------
  // Tables
  // -------------------------------------------------------------------------

  gain_tbl u_gain (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mem_read       (gain_read),
    .mem_write      (gain_write),
    .mem_row        (gain_row),
    .mem_access     (gain_access),
    .valid_p2       (valid[2]),
    .half_p2        (tone_p0[11]),
    .valid_p6       (valid[6]),
    .half_p10       (tone_p8[11]),
    .loading_p10    (loading_p6),
    .gain_new_i     (gain_new_i),
    .gain_new_q     (gain_new_q),
    .access_capture (gain_capture),
    .access_half    (access_index[11]),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .g_i            (g_i),
    .g_q            (g_q),
    .loading        (loading_p2),
    .access_word    (gain_word)
  );

  err_hist u_hist (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mem_read       (hist_read),
    .mem_write      (hist_write),
    .mem_row        (hist_row),
    .mem_access     (hist_access),
    .merge_p8       (valid[8] & sync_p4),
    .bank_p8        (tone_p4[1:0]),
    .quarter_p8     (tone_p4[11:10]),
    .q_i            (q_i),
    .q_q            (q_q),
    .access_capture (hist_capture),
    .access_quarter (access_index[11:10]),
    .access_wdata   (access_wdata[15:0]),
    .access_wstrb   (access_wstrb[1:0]),
    .access_word    (hist_word)
  );

  // -------------------------------------------------------------------------
  // Datapath
  // -------------------------------------------------------------------------

  gain_apply u_apply (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .valid_p3 (valid[3]),
    .valid_p4 (valid[4]),
    .valid_p5 (valid[5]),
    .valid_p6 (valid[6]),
    .x_i      (x_i),
    .x_q      (x_q),
    .g_i      (g_i),
    .g_q      (g_q),
    .c_i      (c_i),
    .c_q      (c_q),
    .y_i      (y_i),
    .y_q      (y_q),
    .z_i      (z_i),
    .z_q      (z_q),
    .p_i      (p_i),
    .p_q      (p_q)
  );

  slicer u_slicer (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .valid_p7 (valid[7]),
    .z_i      (z_i),
    .z_q      (z_q),
    .loading  (loading_p6),
    .sync     (sync_p4),
    .tone_low (tone_p4[1:0]),
    .probe    (probe),
    .r_i      (r_i),
    .r_q      (r_q),
    .decision (decision)
  );

  err_form u_error (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .valid_p7 (valid[7]),
    .z_i      (z_i),
    .z_q      (z_q),
    .r_i      (r_i),
    .r_q      (r_q),
    .rshift   (rshift),
    .e_i      (e_i),
    .e_q      (e_q),
    .q_i      (q_i),
    .q_q      (q_q),
    .q_clip   (q_clip)
  );

  gain_update u_update (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid_p5    (valid[5]),
    .valid_p6    (valid[6]),
    .valid_p8    (valid[8]),
    .valid_p9    (valid[9]),
    .update      (update_p7),
    .g_i         (g_i),
    .g_q         (g_q),
    .y_i         (y_i),
    .y_q         (y_q),
    .p_i         (p_i),
    .p_q         (p_q),
    .e_i         (e_i),
    .e_q         (e_q),
    .step_gain   (step_gain),
    .step_corr   (step_corr),
    .corr_write  (corr_write),
    .corr_wdata  (access_wdata),
    .corr_wstrb  (access_wstrb),
    .c_i         (c_i),
    .c_q         (c_q),
    .gain_new_i  (gain_new_i),
    .gain_new_q  (gain_new_q),
    .held_update (held_update)
  );

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------

  line_out u_out (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .reserve_decision (start),
    .reserve_report   (start & head_data[44]),
    .decision_room    (decision_room),
    .report_room      (report_room),
    .decision_push    (valid[8]),
    .decision_in      ({loading_p6, sync_p4, tone_p4, decision}),
    .report_push      (valid[8] & sync_p4),
    .report_in        ({tone_p4, q_q, q_i}),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_word         (dec_word),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_sample       (rpt_sample)
  );

endmodule
