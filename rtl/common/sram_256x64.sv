// ===========================================================================
// sram_256x64.sv: single-port 256x64 SRAM wrapper
// ===========================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // One operation per macro edge. check_enable feeds only this check, and
  // stays low until the parent has seen its reset.
  one_operation: assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(read && write));

endmodule
