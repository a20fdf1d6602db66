// =============================================================================
// slc_reg_core.sv: core side of the register crossing
// =============================================================================

module slc_reg_core (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           cfg_rst_n,

    input  logic           req_toggle,
    input  logic           req_write,
    input  logic [1:0]     req_space,
    input  logic [2:0]     req_line,
    input  logic [11:0]    req_index,
    input  logic [31:0]    req_wdata,
    input  logic [3:0]     req_wstrb,
    output logic           ack_toggle,
    output logic [31:0]    ack_rdata,

    output logic [7:0]     acc_valid,
    output logic           acc_write,
    output logic [1:0]     acc_space,
    output logic [11:0]    acc_index,
    output logic [31:0]    acc_wdata,
    output logic [3:0]     acc_wstrb,
    input  logic [7:0]     acc_done,
    input  logic [255:0]   acc_rdata,
    input  logic [7:0]     held_update,
    input  logic [7:0]     busy
);

    localparam logic [31:0] IDENT = 32'h534C4301;
    localparam logic [1:0] SPACE_GLOBAL = 2'd3;

    logic        req_seen;
    logic        cfg_rst_q;
    logic        cfg_in_reset;
    logic        outstanding;
    logic        stale;
    logic        global_access;
    logic [2:0]  line;
    logic [15:0] status;
    logic        start;
    logic        done;
    logic [31:0] done_rdata;

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------

    // The request toggle is copied while the cfg side is in reset and in the
    // first cycle after, because the toggle takes its reset value at the
    // last edge of that reset. An access already in the partition then
    // completes without a response.
    assign cfg_in_reset = !cfg_rst_n | !cfg_rst_q;
    assign start = !cfg_in_reset & !outstanding & (req_toggle != req_seen);
    assign done = outstanding & (global_access | acc_done[line]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_seen <= req_toggle;
            cfg_rst_q <= 1'b0;
            outstanding <= 1'b0;
            stale <= 1'b0;
            ack_toggle <= 1'b0;
            acc_valid <= 8'd0;
        end else begin
            cfg_rst_q <= cfg_rst_n;
            if (cfg_in_reset | start) begin
                req_seen <= req_toggle;
            end
            acc_valid <= 8'd0;
            if (start) begin
                outstanding <= 1'b1;
                if (req_space != SPACE_GLOBAL) begin
                    acc_valid[req_line] <= 1'b1;
                end
            end else if (done) begin
                outstanding <= 1'b0;
            end
            if (done) begin
                stale <= 1'b0;
            end else if (outstanding & !cfg_rst_n) begin
                stale <= 1'b1;
            end
            if (done & cfg_rst_n & !stale) begin
                ack_toggle <= !ack_toggle;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Access fields and read data
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (start) begin
            global_access <= req_space == SPACE_GLOBAL;
            line <= req_line;
            acc_write <= req_write;
            acc_space <= req_space;
            acc_index <= req_index;
            acc_wdata <= req_wdata;
            acc_wstrb <= req_wstrb;
        end
    end

    assign done_rdata = global_access ? (acc_index[0] ? {16'd0, status} : IDENT) : acc_rdata[line*32 +: 32];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_rdata <= 32'd0;
            status <= 16'd0;
        end else begin
            if (done & !acc_write) begin
                ack_rdata <= done_rdata;
            end
            status <= {busy, held_update};
        end
    end

endmodule
