// ===========================================================================
// err_form.sv: slicing error and its report quantizer
// ===========================================================================

module err_form (
  input  logic               clk_core,
  input  logic               scan_en,
  input  logic               valid_p7,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,
  input  logic [3:0]         rshift,
  output logic signed [16:0] e_i,
  output logic signed [16:0] e_q,
  output logic signed [7:0]  q_i,
  output logic signed [7:0]  q_q,
  output logic               q_clip
);

  logic               gclk_p7;
  logic signed [17:0] half;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic               clip_i;
  logic               clip_q;

  // ---------------------------------------------------------------------------
  // P7 error
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p7 (.clk(clk_core), .enable(valid_p7), .test_enable(scan_en), .gated_clk(gclk_p7));

  always_ff @(posedge gclk_p7) begin
    e_i <= z_i - r_i;
    e_q <= z_q - r_q;
  end

  // ---------------------------------------------------------------------------
  // P8 quantizer
  // ---------------------------------------------------------------------------

  assign half      = (rshift == 4'd0) ? 18'sd0 : 18'sd1 <<< (rshift - 4'd1);
  assign rounded_i = (e_i + half) >>> rshift;
  assign rounded_q = (e_q + half) >>> rshift;
  assign clip_i    = (rounded_i > 18'sd127) | (rounded_i < -18'sd128);
  assign clip_q    = (rounded_q > 18'sd127) | (rounded_q < -18'sd128);

  always_comb begin
    q_i = rounded_i[7:0];
    q_q = rounded_q[7:0];
    if (clip_i)
      q_i = rounded_i[17] ? 8'sh80 : 8'sh7f;
    if (clip_q)
      q_q = rounded_q[17] ? 8'sh80 : 8'sh7f;
  end

  assign q_clip = clip_i | clip_q;

endmodule
