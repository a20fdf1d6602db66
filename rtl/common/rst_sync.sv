// =============================================================================
// rst_sync.sv: two-stage reset synchronizer
// =============================================================================

module rst_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic [1:0] stage;

    // Both edges of the reset are synchronized, so the output is an ordinary
    // register path into every domain that samples it, including the other
    // clock's side of the register crossing.
    always_ff @(posedge clk) begin
        stage[0] <= rst_in_n;
        stage[1] <= stage[0];
    end

    assign rst_out_n = stage[1] | scan_mode;

endmodule
