// =============================================================================
// rst_port_gate.sv: port gate of one reset domain
// =============================================================================

module rst_port_gate #(
    parameter int PORTS = 1
) (
    input  logic             clk,
    input  logic             rst_in_n,
    input  logic             rst_n,
    input  logic             scan_mode,
    output logic [PORTS-1:0] open
);

    logic             clear_n;
    logic [1:0]       stage;
    logic             hold_n;
    logic [PORTS-1:0] open_q;

    // Assertion
    // The reset port clears both stages at once, without waiting for an edge,
    // so the ports close while the reset is still crossing the synchronizer
    // that resets the logic behind them.
    assign clear_n = rst_in_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    assign hold_n = stage[1] | scan_mode;

    // Release
    // Each gate opens one cycle after the synchronized reset of the logic has
    // ended, so the ports never show a register that the reset has not yet
    // cleared. One register per port group keeps each gate next to its pins.
    always_ff @(posedge clk or negedge hold_n) begin
        if (!hold_n) begin
            open_q <= '0;
        end else begin
            open_q <= {PORTS{rst_n}};
        end
    end

    assign open = open_q | {PORTS{scan_mode}};

endmodule
