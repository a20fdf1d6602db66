// ===========================================================================
// gain_update.sv: gain and correction updates, CORR register
// ===========================================================================

module gain_update (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_p5,
  input  logic               valid_p6,
  input  logic               valid_p8,
  input  logic               valid_p9,
  input  logic               update,
  input  logic signed [13:0] g_i,
  input  logic signed [13:0] g_q,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic signed [15:0] p_i,
  input  logic signed [15:0] p_q,
  input  logic signed [16:0] e_i,
  input  logic signed [16:0] e_q,
  input  logic [4:0]         step_gain,
  input  logic [4:0]         step_corr,
  input  logic               corr_write,
  input  logic [31:0]        corr_wdata,
  input  logic [3:0]         corr_wstrb,
  output logic signed [15:0] c_i,
  output logic signed [15:0] c_q,
  output logic signed [13:0] gain_new_i,
  output logic signed [13:0] gain_new_q,
  output logic               held_update
);

  // rnd(v, s) is taken as floor(v / 2^s) plus bit s-1 of v, so that the
  // carry of the rounding folds into the subtract that follows.
  function automatic logic signed [1:0] round_bit(
    input logic signed [33:0] value,
    input logic [4:0]         shift
  );
    round_bit = {1'b0, (shift != 5'd0) & value[shift - 5'd1]};
  endfunction

  function automatic logic signed [13:0] saturate_gain(input logic signed [34:0] value);
    if (value > 35'sd8191)
      saturate_gain = 14'sh1fff;
    else if (value < -35'sd8192)
      saturate_gain = 14'sh2000;
    else
      saturate_gain = value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate_corr(input logic signed [34:0] value);
    if (value > 35'sd32767)
      saturate_corr = 16'sh7fff;
    else if (value < -35'sd32768)
      saturate_corr = 16'sh8000;
    else
      saturate_corr = value[15:0];
  endfunction

  logic               gclk_p6;
  logic               gclk_p8;
  logic               gclk_p9;

  logic signed [13:0] gain_i;
  logic signed [13:0] gain_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [32:0] ep_ii;
  logic signed [32:0] ep_qq;
  logic signed [32:0] ep_qi;
  logic signed [32:0] ep_iq;
  logic signed [32:0] ey_ii;
  logic signed [32:0] ey_qq;
  logic signed [32:0] ey_qi;
  logic signed [32:0] ey_iq;

  logic signed [33:0] gain_sum_i;
  logic signed [33:0] gain_sum_q;
  logic signed [33:0] corr_sum_i;
  logic signed [33:0] corr_sum_q;
  logic signed [33:0] gain_step_i;
  logic signed [33:0] gain_step_q;
  logic signed [33:0] corr_step_i;
  logic signed [33:0] corr_step_q;
  logic signed [34:0] gain_diff_i;
  logic signed [34:0] gain_diff_q;
  logic signed [34:0] corr_diff_i;
  logic signed [34:0] corr_diff_q;
  logic signed [15:0] corr_next_i;
  logic signed [15:0] corr_next_q;
  logic signed [15:0] corr_held_i;
  logic signed [15:0] corr_held_q;
  logic signed [15:0] corr_base_i;
  logic signed [15:0] corr_base_q;
  logic        [3:0]  corr_strobe;
  logic signed [15:0] corr_written_i;
  logic signed [15:0] corr_written_q;

  logic               discard;
  logic               discard_now;
  logic               update_due;
  logic               hold_update;
  logic               apply_held;

  // ---------------------------------------------------------------------------
  // P6 gain copy
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p6 (.clk(clk_core), .enable(valid_p6), .test_enable(scan_en), .gated_clk(gclk_p6));

  always_ff @(posedge gclk_p6) begin
    gain_i <= g_i;
    gain_q <= g_q;
  end

  // ---------------------------------------------------------------------------
  // P8 products e conj(p) and e conj(y)
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p8 (.clk(clk_core), .enable(valid_p8), .test_enable(scan_en), .gated_clk(gclk_p8));

  // A tone without an update gives zero products, so g' = g and Dc = 0.
  assign error_i = update ? e_i : 17'sd0;
  assign error_q = update ? e_q : 17'sd0;

  always_ff @(posedge gclk_p8) begin
    ep_ii <= error_i * p_i;
    ep_qq <= error_q * p_q;
    ep_qi <= error_q * p_i;
    ep_iq <= error_i * p_q;
    ey_ii <= error_i * y_i;
    ey_qq <= error_q * y_q;
    ey_qi <= error_q * y_i;
    ey_iq <= error_i * y_q;
  end

  // ---------------------------------------------------------------------------
  // P9 g' and the next correction
  // ---------------------------------------------------------------------------

  assign gain_sum_i  = ep_ii + ep_qq;
  assign gain_sum_q  = ep_qi - ep_iq;
  assign corr_sum_i  = ey_ii + ey_qq;
  assign corr_sum_q  = ey_qi - ey_iq;
  assign gain_step_i = gain_sum_i >>> step_gain;
  assign gain_step_q = gain_sum_q >>> step_gain;
  assign corr_step_i = corr_sum_i >>> step_corr;
  assign corr_step_q = corr_sum_q >>> step_corr;

  assign gain_diff_i = gain_i - gain_step_i - round_bit(gain_sum_i, step_gain);
  assign gain_diff_q = gain_q - gain_step_q - round_bit(gain_sum_q, step_gain);
  assign corr_diff_i = c_i - corr_step_i - round_bit(corr_sum_i, step_corr);
  assign corr_diff_q = c_q - corr_step_q - round_bit(corr_sum_q, step_corr);

  assign corr_next_i = saturate_corr(corr_diff_i);
  assign corr_next_q = saturate_corr(corr_diff_q);

  clk_gate u_gate_p9 (.clk(clk_core), .enable(valid_p9), .test_enable(scan_en), .gated_clk(gclk_p9));

  // The held correction is kept as the corrected value. CORR cannot change
  // between this P9 and the next tone's P5 except by a write, which drops it.
  always_ff @(posedge gclk_p9) begin
    gain_new_i  <= saturate_gain(gain_diff_i);
    gain_new_q  <= saturate_gain(gain_diff_q);
    corr_held_i <= corr_next_i;
    corr_held_q <= corr_next_q;
  end

  // ---------------------------------------------------------------------------
  // CORR register and held update
  // ---------------------------------------------------------------------------

  // A write from the tone's P5 to its P9 means that it read the old CORR.
  assign discard_now  = discard | corr_write;
  assign update_due   = valid_p9 & ~discard & valid_p5;
  assign hold_update  = valid_p9 & ~discard_now & ~valid_p5;
  assign apply_held   = valid_p5 & held_update;

  // A write lands after the read of the tone in P5, which applies the update
  // due in that cycle, so the bytes that it leaves come from the updated value.
  // Without a write the register takes that value whole.
  always_comb begin
    if (update_due) begin
      corr_base_i = corr_next_i;
      corr_base_q = corr_next_q;
    end else if (apply_held) begin
      corr_base_i = corr_held_i;
      corr_base_q = corr_held_q;
    end else begin
      corr_base_i = c_i;
      corr_base_q = c_q;
    end
  end

  assign corr_strobe = {4{corr_write}} & corr_wstrb;

  assign corr_written_i = {corr_strobe[1] ? corr_wdata[15:8]  : corr_base_i[15:8],
                           corr_strobe[0] ? corr_wdata[7:0]   : corr_base_i[7:0]};
  assign corr_written_q = {corr_strobe[3] ? corr_wdata[31:24] : corr_base_q[15:8],
                           corr_strobe[2] ? corr_wdata[23:16] : corr_base_q[7:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c_i         <= 16'sh4000;
      c_q         <= 16'sh0000;
      held_update <= 1'b0;
      discard     <= 1'b0;
    end else begin
      c_i <= corr_written_i;
      c_q <= corr_written_q;

      if (corr_write)
        held_update <= 1'b0;
      else if (hold_update)
        held_update <= 1'b1;
      else if (apply_held)
        held_update <= 1'b0;

      discard <= valid_p5 ? corr_write : discard_now;
    end
  end

  // Checks start at the first reset, so that no assertion fires from the
  // random start state of a gate-level run
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Tones start four or more cycles apart, so an update never finds one held.
  always_ff @(posedge clk_core) begin
    if (checks_on && rst_n === 1'b1 && valid_p9)
      held_free : assert (!held_update);
  end

endmodule
