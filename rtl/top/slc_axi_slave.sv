// =============================================================================
// slc_axi_slave.sv: AXI4-Lite slave and cfg side of the crossing
// =============================================================================

module slc_axi_slave (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           core_lead_rst_n,
    input  logic           core_rst_n,

    input  logic           axi_awvalid,
    output logic           axi_awready,
    input  logic [18:0]    axi_awaddr,
    input  logic           axi_wvalid,
    output logic           axi_wready,
    input  logic [31:0]    axi_wdata,
    input  logic [3:0]     axi_wstrb,
    output logic           axi_bvalid,
    input  logic           axi_bready,
    output logic [1:0]     axi_bresp,
    input  logic           axi_arvalid,
    output logic           axi_arready,
    input  logic [18:0]    axi_araddr,
    output logic           axi_rvalid,
    input  logic           axi_rready,
    output logic [31:0]    axi_rdata,
    output logic [1:0]     axi_rresp,

    output logic           req_toggle,
    output logic           req_write,
    output logic [1:0]     req_space,
    output logic [2:0]     req_line,
    output logic [11:0]    req_index,
    output logic [31:0]    req_wdata,
    output logic [3:0]     req_wstrb,
    input  logic           ack_toggle,
    input  logic [31:0]    ack_rdata
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic [2:0] {
        IDLE,
        WRITE,
        READ,
        ISSUE,
        WAIT,
        BRESP,
        RRESP
    } state_t;

    state_t      state;
    logic        write_turn;
    logic        is_write;
    logic        have_addr;
    logic        have_data;
    logic [18:0] addr;
    logic        ack_seen;
    logic        open;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    logic        mapped;
    logic [1:0]  space;
    logic [2:0]  line;
    logic [11:0] index;

    // space 3 marks the global registers, which the core side serves itself
    always_comb begin
        line = addr[16:14];
        index = addr[13:2];
        if (!addr[18]) begin
            mapped = 1'b1;
            space = {1'b0, addr[17]};
        end else if (addr[17:11] == 7'd0) begin
            mapped = addr[7:2] <= 6'd6;
            space = 2'd2;
            line = addr[10:8];
            index = {6'd0, addr[7:2]};
        end else begin
            mapped = (addr[17:3] == 15'h0100);
            space = 2'd3;
            line = 3'd0;
            index = {11'd0, addr[2]};
        end
    end

    // -------------------------------------------------------------------------
    // Transaction sequence
    // -------------------------------------------------------------------------

    logic write_waiting;
    logic read_waiting;
    logic aw_take;
    logic w_take;
    logic ar_take;
    logic have_addr_next;
    logic have_data_next;
    logic answered;

    // The core counts as in reset from its lead reset until its logic leaves
    // reset, so the readies drop before the core logic resets.
    assign open = core_lead_rst_n & core_rst_n;
    assign write_waiting = axi_awvalid | axi_wvalid;
    assign read_waiting = axi_arvalid;
    assign aw_take = axi_awvalid & axi_awready;
    assign w_take = axi_wvalid & axi_wready;
    assign ar_take = axi_arvalid & axi_arready;
    assign have_addr_next = have_addr | aw_take;
    assign have_data_next = have_data | w_take;
    assign answered = ack_toggle != ack_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            write_turn <= 1'b1;
            is_write <= 1'b0;
            have_addr <= 1'b0;
            have_data <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            req_toggle <= 1'b0;
            ack_seen <= ack_toggle;
        end else begin
            if (state != WAIT) begin
                ack_seen <= ack_toggle;
            end

            case (state)
                IDLE: begin
                    if (open & write_waiting & (write_turn | !read_waiting)) begin
                        state <= WRITE;
                        is_write <= 1'b1;
                        axi_awready <= 1'b1;
                        axi_wready <= 1'b1;
                    end else if (open & read_waiting) begin
                        state <= READ;
                        is_write <= 1'b0;
                        axi_arready <= 1'b1;
                    end
                end

                WRITE: begin
                    have_addr <= have_addr_next;
                    have_data <= have_data_next;
                    axi_awready <= open & !have_addr_next;
                    axi_wready <= open & !have_data_next;
                    if (have_addr_next & have_data_next) begin
                        state <= ISSUE;
                    end
                end

                READ: begin
                    axi_arready <= open & !ar_take;
                    if (ar_take) begin
                        state <= ISSUE;
                    end
                end

                ISSUE: begin
                    have_addr <= 1'b0;
                    have_data <= 1'b0;
                    if (mapped & open) begin
                        state <= WAIT;
                        req_toggle <= !req_toggle;
                    end else if (is_write) begin
                        state <= BRESP;
                        axi_bvalid <= 1'b1;
                    end else begin
                        state <= RRESP;
                        axi_rvalid <= 1'b1;
                    end
                end

                WAIT: begin
                    if (!open | answered) begin
                        ack_seen <= ack_toggle;
                        if (is_write) begin
                            state <= BRESP;
                            axi_bvalid <= 1'b1;
                        end else begin
                            state <= RRESP;
                            axi_rvalid <= 1'b1;
                        end
                    end
                end

                BRESP: begin
                    if (axi_bready) begin
                        state <= IDLE;
                        axi_bvalid <= 1'b0;
                        write_turn <= 1'b0;
                    end
                end

                RRESP: begin
                    if (axi_rready) begin
                        state <= IDLE;
                        axi_rvalid <= 1'b0;
                        write_turn <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Address, data and response registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (aw_take) begin
            addr <= axi_awaddr;
        end
        if (ar_take) begin
            addr <= axi_araddr;
        end
        if (w_take) begin
            req_wdata <= axi_wdata;
            req_wstrb <= axi_wstrb;
        end
        if (state == ISSUE) begin
            req_write <= is_write;
            req_space <= space;
            req_line <= line;
            req_index <= index;
        end
    end

    // A core reset while the access waits answers it with SLVERR and zero data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_bresp <= RESP_OKAY;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= 32'd0;
        end else if ((state == ISSUE) & !(mapped & open)) begin
            axi_bresp <= RESP_SLVERR;
            axi_rresp <= RESP_SLVERR;
            axi_rdata <= 32'd0;
        end else if ((state == WAIT) & !open) begin
            axi_bresp <= RESP_SLVERR;
            axi_rresp <= RESP_SLVERR;
            axi_rdata <= 32'd0;
        end else if ((state == WAIT) & answered) begin
            axi_bresp <= RESP_OKAY;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= is_write ? 32'd0 : ack_rdata;
        end
    end

endmodule
