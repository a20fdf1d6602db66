// =============================================================================
// slc_rst_pipe.sv: reset pipelines after the synchronizers
// =============================================================================

module slc_rst_pipe (
    input  logic       clk_core,
    input  logic       clk_cfg,
    input  logic       scan_mode,
    input  logic       core_lead_rst_n,
    input  logic       cfg_lead_rst_n,
    output logic       core_rst_n,
    output logic       cfg_rst_n,
    output logic [7:0] line_rst_n
);

    // -------------------------------------------------------------------------
    // Logic resets
    // -------------------------------------------------------------------------

    logic [1:0] core_stage;
    logic       cfg_stage;

    // The logic resets trail the synchronized resets by one clk_cfg cycle.
    // The port readies are cleared from the synchronized resets, so each
    // ready is 0 at the first edge that resets the logic behind it.
    always_ff @(posedge clk_core) begin
        core_stage[0] <= core_lead_rst_n;
        core_stage[1] <= core_stage[0];
    end

    always_ff @(posedge clk_cfg) begin
        cfg_stage <= cfg_lead_rst_n;
    end

    assign core_rst_n = core_stage[1] | scan_mode;
    assign cfg_rst_n = cfg_stage | scan_mode;

    // -------------------------------------------------------------------------
    // Partition resets
    // -------------------------------------------------------------------------

    // Keep one register for each partition, to be placed at its reset pin.
    // The eight are equal by design and must not be merged in synthesis.
    always_ff @(posedge clk_core) begin
        line_rst_n <= {8{core_rst_n}};
    end

endmodule
