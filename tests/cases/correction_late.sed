# Carries Dc through four more registers and applies it to CORR at the end of
# P13, four cycles past P9 and one past the P12 bound, with no held update.
# Tone k + 2 reads c in that same cycle, so it misses tone k's update.
/^  logic               apply_held;$/a\
  logic [4:1]         late_valid;\
  logic signed [33:0] late_step_i [4:1];\
  logic signed [33:0] late_step_q [4:1];
s/^  assign corr_diff_i = c_i - corr_step_i - round_bit(corr_sum_i, step_corr);$/  assign corr_diff_i = c_i - late_step_i[4];/
s/^  assign corr_diff_q = c_q - corr_step_q - round_bit(corr_sum_q, step_corr);$/  assign corr_diff_q = c_q - late_step_q[4];/
s/^  assign apply_update = valid_p9 & ~discard_now & valid_p5;$/  assign apply_update = late_valid[4] \& ~discard_now;/
s/^  assign hold_update  = valid_p9 & ~discard_now & ~valid_p5;$/  assign hold_update  = 1'b0;/
/^  \/\/ CORR register and held update$/i\
  // Four cycles of delay on Dc\
  // ---------------------------------------------------------------------------\
\
  always_ff @(posedge clk_core) begin\
    if (!rst_n)\
      late_valid <= '0;\
    else\
      late_valid <= {late_valid[3:1], valid_p9};\
    late_step_i[1] <= corr_step_i + round_bit(corr_sum_i, step_corr);\
    late_step_q[1] <= corr_step_q + round_bit(corr_sum_q, step_corr);\
    for (int n = 2; n <= 4; n++) begin\
      late_step_i[n] <= late_step_i[n - 1];\
      late_step_q[n] <= late_step_q[n - 1];\
    end\
  end\
\
  // ---------------------------------------------------------------------------
