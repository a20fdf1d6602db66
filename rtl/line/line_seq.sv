// ===========================================================================
// line_seq.sv: tone sequencer and macro control
// ===========================================================================

module line_seq (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [44:0] head_data,
  output logic        start,
  input  logic        decision_room,
  input  logic        report_room,
  output logic [10:0] valid,
  output logic [11:0] tone_p0,
  output logic [11:0] tone_p4,
  output logic [11:0] tone_p8,
  output logic        sync_p4,
  output logic [31:0] x_p0,
  output logic [7:0]  gain_read,
  output logic [7:0]  gain_write,
  output logic [7:0]  gain_row,
  output logic [3:0]  hist_read,
  output logic [3:0]  hist_write,
  output logic [7:0]  hist_row,
  input  logic        acc_valid,
  output logic        acc_done,
  output logic [31:0] acc_rdata
);

  logic [1:0] spacing;

  assign start = head_valid && spacing == 2'd0 && decision_room && report_room && !valid[9];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid      <= '0;
      spacing    <= '0;
      gain_read  <= '0;
      gain_write <= '0;
      hist_read  <= '0;
      hist_write <= '0;
      acc_done   <= 1'b0;
    end else begin
      valid      <= {valid[9:0], start};
      spacing    <= start ? 2'd3 : spacing - 2'(spacing != 2'd0);
      gain_read  <= start ? 8'(1 << head_data[34:32]) : 8'd0;
      gain_write <= valid[9] ? 8'(1 << tone_p8[2:0]) : 8'd0;
      hist_read  <= valid[5] && sync_p4 ? 4'(1 << tone_p4[1:0]) : 4'd0;
      hist_write <= valid[8] && sync_p4 ? 4'(1 << tone_p4[1:0]) : 4'd0;
      acc_done   <= acc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      tone_p0 <= head_data[43:32];
      x_p0    <= head_data[31:0];
    end
    if (valid[4]) begin
      tone_p4 <= tone_p0;
      sync_p4 <= 1'b1;
    end
    if (valid[8])
      tone_p8 <= tone_p4;
    gain_row <= start ? head_data[42:35] : tone_p8[10:3];
    hist_row <= tone_p4[9:2];
  end

  assign acc_rdata = '0;

endmodule
