// ===========================================================================
// netlist_with_256x128.v: netlist that still uses the withdrawn macro
// ===========================================================================

module old_gain_bank (clk, ce, we, row, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] row;
  input [127:0] wdata;
  output [127:0] rdata;

  fakeram_256x128 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(row), .wd_in(wdata), .rd_out(rdata));
endmodule
