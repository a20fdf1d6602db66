// =============================================================================
// slc_rst_pipe.sv: core reset pipeline to the logic and partitions
// =============================================================================

module slc_rst_pipe (
    input  logic       clk,
    input  logic       scan_mode,
    input  logic       lead_rst_n,
    output logic       rst_n,
    output logic [7:0] line_rst_n
);

    // -------------------------------------------------------------------------
    // Core logic reset
    // -------------------------------------------------------------------------

    logic [1:0] stage;

    // The logic reset trails the synchronized reset by one clk_cfg cycle.
    // eq_ready and the AXI readies are cleared from the synchronized reset,
    // so each is 0 at the first edge that resets the logic behind it.
    always_ff @(posedge clk) begin
        stage[0] <= lead_rst_n;
        stage[1] <= stage[0];
    end

    assign rst_n = stage[1] | scan_mode;

    // -------------------------------------------------------------------------
    // Partition resets
    // -------------------------------------------------------------------------

    // Keep one register for each partition, to be placed at its reset pin.
    // The eight are equal by design and must not be merged in synthesis.
    always_ff @(posedge clk) begin
        line_rst_n <= {8{rst_n}};
    end

endmodule
