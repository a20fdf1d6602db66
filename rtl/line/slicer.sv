// ===========================================================================
// slicer.sv: QAM decision and probe pilot reference
// ===========================================================================

module slicer (
  input  logic               clk_core,
  input  logic               scan_en,
  input  logic               valid_p7,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic [3:0]         loading,
  input  logic               sync,
  input  logic [1:0]         tone_low,
  input  logic [1:0]         probe,
  output logic signed [15:0] r_i,
  output logic signed [15:0] r_q,
  output logic [11:0]        decision
);

  localparam logic signed [17:0] CROSS_EDGE = 18'sd8192;
  localparam logic signed [15:0] PILOT      = 16'sd8192;

  typedef struct packed {
    logic [14:0] offset_i;
    logic [14:0] offset_q;
    logic [3:0]  shift;
    logic [6:0]  levels_i;
    logic [6:0]  levels_q;
    logic [3:0]  corner;
  } grid_t;

  // k = clamp((v + L u) >> log2(2u), 0, L - 1)
  function automatic logic [5:0] level_index(
    input logic signed [15:0] value,
    input logic [14:0]        offset,
    input logic [3:0]         shift,
    input logic [6:0]         levels
  );
    logic signed [16:0] position;
    logic signed [16:0] index;
    position = value + signed'({2'b00, offset});
    index    = position >>> shift;
    if (index < 17'sd0)
      level_index = 6'd0;
    else if (index >= signed'({10'd0, levels}))
      level_index = 6'(levels - 7'd1);
    else
      level_index = index[5:0];
  endfunction

  // a(k) = (2k + 1 - L) u, with u = 2^(shift - 1)
  function automatic logic signed [15:0] level_point(
    input logic [5:0] index,
    input logic [3:0] shift,
    input logic [6:0] levels
  );
    logic signed [15:0] level;
    level       = signed'({9'd0, index, 1'b1}) - signed'({9'd0, levels});
    level_point = level <<< (shift - 4'd1);
  endfunction

  grid_t              grid;
  logic [5:0]         index_i;
  logic [5:0]         index_q;
  logic [6:0]         inner_high;
  logic               low_i;
  logic               low_q;
  logic               high_i;
  logic               high_q;
  logic               in_corner;
  logic signed [17:0] excess_i;
  logic signed [17:0] excess_q;
  logic               move_i;
  logic [5:0]         decided_i;
  logic [5:0]         decided_q;
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;
  logic [1:0]         pilot_sign;
  logic               gclk_p7;

  // ---------------------------------------------------------------------------
  // Grid of the loading
  // ---------------------------------------------------------------------------

  // Loadings 13 to 15 slice as 12. A level count of 1 gives index 0 and
  // point 0 whatever the offset and shift.
  always_comb begin
    case (loading)
      //                offset_i     offset_q     shift  levels_i  levels_q  corner
      4'd0:    grid = {15'd0,       15'd0,       4'd14, 7'd1,     7'd1,     4'd0};
      4'd1:    grid = {15'd16384,   15'd0,       4'd14, 7'd2,     7'd1,     4'd0};
      4'd2:    grid = {15'd16384,   15'd16384,   4'd14, 7'd2,     7'd2,     4'd0};
      4'd3:    grid = {15'd16384,   15'd8192,    4'd13, 7'd4,     7'd2,     4'd0};
      4'd4:    grid = {15'd16384,   15'd16384,   4'd13, 7'd4,     7'd4,     4'd0};
      4'd5:    grid = {15'd12288,   15'd12288,   4'd12, 7'd6,     7'd6,     4'd1};
      4'd6:    grid = {15'd16384,   15'd16384,   4'd12, 7'd8,     7'd8,     4'd0};
      4'd7:    grid = {15'd12288,   15'd12288,   4'd11, 7'd12,    7'd12,    4'd2};
      4'd8:    grid = {15'd16384,   15'd16384,   4'd11, 7'd16,    7'd16,    4'd0};
      4'd9:    grid = {15'd12288,   15'd12288,   4'd10, 7'd24,    7'd24,    4'd4};
      4'd10:   grid = {15'd16384,   15'd16384,   4'd10, 7'd32,    7'd32,    4'd0};
      4'd11:   grid = {15'd12288,   15'd12288,   4'd9,  7'd48,    7'd48,    4'd8};
      default: grid = {15'd16384,   15'd16384,   4'd9,  7'd64,    7'd64,    4'd0};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Axis slicing and cross corners
  // ---------------------------------------------------------------------------

  assign index_i = level_index(z_i, grid.offset_i, grid.shift, grid.levels_i);
  assign index_q = level_index(z_q, grid.offset_q, grid.shift, grid.levels_q);

  // A square grid has a corner size of 0, so no index falls in a corner.
  assign inner_high = grid.levels_i - 7'(grid.corner);
  assign low_i      = index_i < 6'(grid.corner);
  assign low_q      = index_q < 6'(grid.corner);
  assign high_i     = 7'(index_i) >= inner_high;
  assign high_q     = 7'(index_q) >= inner_high;
  assign in_corner  = (low_i | high_i) & (low_q | high_q);

  assign excess_i = high_i ? z_i - CROSS_EDGE : -CROSS_EDGE - z_i;
  assign excess_q = high_q ? z_q - CROSS_EDGE : -CROSS_EDGE - z_q;
  assign move_i   = excess_i <= excess_q;

  always_comb begin
    decided_i = index_i;
    decided_q = index_q;
    if (in_corner & move_i)
      decided_i = high_i ? 6'(inner_high - 7'd1) : 6'(grid.corner);
    else if (in_corner)
      decided_q = high_q ? 6'(inner_high - 7'd1) : 6'(grid.corner);
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  assign point_i    = level_point(decided_i, grid.shift, grid.levels_i);
  assign point_q    = level_point(decided_q, grid.shift, grid.levels_q);
  assign pilot_sign = probe ^ tone_low;

  always_comb begin
    r_i = point_i;
    r_q = point_q;
    if (sync) begin
      r_i = pilot_sign[0] ? -PILOT : PILOT;
      r_q = pilot_sign[1] ? -PILOT : PILOT;
    end
  end

  // ---------------------------------------------------------------------------
  // P7 decision
  // ---------------------------------------------------------------------------

  clk_gate u_gate_p7 (.clk(clk_core), .enable(valid_p7), .test_enable(scan_en), .gated_clk(gclk_p7));

  always_ff @(posedge gclk_p7) begin
    decision <= {decided_i, decided_q};
  end

endmodule
