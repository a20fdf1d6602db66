// ===========================================================================
// gain_apply.sv: tone gain and line correction multiplies
// ===========================================================================

module gain_apply (
  input  logic               clk_core,
  input  logic               scan_en,
  input  logic               valid_p3,
  input  logic               valid_p4,
  input  logic               valid_p5,
  input  logic               valid_p6,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [13:0] g_i,
  input  logic signed [13:0] g_q,
  input  logic signed [15:0] c_i,
  input  logic signed [15:0] c_q,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  output logic signed [15:0] p_i,
  output logic signed [15:0] p_q
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      saturate = 16'sh7fff;
    else if (value < -19'sd32768)
      saturate = 16'sh8000;
    else
      saturate = value[15:0];
  endfunction

  logic               gclk_p3;
  logic               gclk_p4;
  logic               gclk_p5;
  logic               gclk_p6;

  logic signed [15:0] x_held_i;
  logic signed [15:0] x_held_q;
  logic signed [29:0] xg_ii;
  logic signed [29:0] xg_qq;
  logic signed [29:0] xg_iq;
  logic signed [29:0] xg_qi;
  logic signed [30:0] xg_re;
  logic signed [30:0] xg_im;
  logic signed [18:0] xg_rounded_i;
  logic signed [18:0] xg_rounded_q;

  logic signed [31:0] yc_ii;
  logic signed [31:0] yc_qq;
  logic signed [31:0] yc_iq;
  logic signed [31:0] yc_qi;
  logic signed [31:0] xc_ii;
  logic signed [31:0] xc_qq;
  logic signed [31:0] xc_iq;
  logic signed [31:0] xc_qi;
  logic signed [32:0] yc_re;
  logic signed [32:0] yc_im;
  logic signed [32:0] xc_re;
  logic signed [32:0] xc_im;
  logic signed [18:0] yc_rounded_i;
  logic signed [18:0] yc_rounded_q;
  logic signed [18:0] xc_rounded_i;
  logic signed [18:0] xc_rounded_q;

  // ---------------------------------------------------------------------------
  // P3 and P4: y = x g
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p3 (.clk(clk_core), .enable(valid_p3), .test_enable(scan_en), .gated_clk(gclk_p3));
  clk_gate u_gate_p4 (.clk(clk_core), .enable(valid_p4), .test_enable(scan_en), .gated_clk(gclk_p4));

  // x is kept here for the P5 product with c
  always_ff @(posedge gclk_p3) begin
    x_held_i <= x_i;
    x_held_q <= x_q;
    xg_ii    <= x_i * g_i;
    xg_qq    <= x_q * g_q;
    xg_iq    <= x_i * g_q;
    xg_qi    <= x_q * g_i;
  end

  assign xg_re        = xg_ii - xg_qq;
  assign xg_im        = xg_iq + xg_qi;
  assign xg_rounded_i = (xg_re + 31'sd2048) >>> 12;
  assign xg_rounded_q = (xg_im + 31'sd2048) >>> 12;

  always_ff @(posedge gclk_p4) begin
    y_i <= saturate(xg_rounded_i);
    y_q <= saturate(xg_rounded_q);
  end

  // ---------------------------------------------------------------------------
  // P5 and P6: z = y c, p = x c
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p5 (.clk(clk_core), .enable(valid_p5), .test_enable(scan_en), .gated_clk(gclk_p5));
  clk_gate u_gate_p6 (.clk(clk_core), .enable(valid_p6), .test_enable(scan_en), .gated_clk(gclk_p6));

  always_ff @(posedge gclk_p5) begin
    yc_ii <= y_i * c_i;
    yc_qq <= y_q * c_q;
    yc_iq <= y_i * c_q;
    yc_qi <= y_q * c_i;
    xc_ii <= x_held_i * c_i;
    xc_qq <= x_held_q * c_q;
    xc_iq <= x_held_i * c_q;
    xc_qi <= x_held_q * c_i;
  end

  assign yc_re        = yc_ii - yc_qq;
  assign yc_im        = yc_iq + yc_qi;
  assign xc_re        = xc_ii - xc_qq;
  assign xc_im        = xc_iq + xc_qi;
  assign yc_rounded_i = (yc_re + 33'sd8192) >>> 14;
  assign yc_rounded_q = (yc_im + 33'sd8192) >>> 14;
  assign xc_rounded_i = (xc_re + 33'sd8192) >>> 14;
  assign xc_rounded_q = (xc_im + 33'sd8192) >>> 14;

  always_ff @(posedge gclk_p6) begin
    z_i <= saturate(yc_rounded_i);
    z_q <= saturate(yc_rounded_q);
    p_i <= saturate(xc_rounded_i);
    p_q <= saturate(xc_rounded_q);
  end

endmodule
