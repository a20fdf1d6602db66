// =============================================================================
// slc_rst_pipe.sv: partition reset pipeline registers
// =============================================================================

module slc_rst_pipe (
    input  logic       clk,
    input  logic       rst_n,
    output logic [7:0] line_rst_n
);

    // Keep one register for each partition, to be placed at its reset pin.
    // The eight are equal by design and must not be merged in synthesis.
    always_ff @(posedge clk) begin
        line_rst_n <= {8{rst_n}};
    end

endmodule
