// =============================================================================
// slc_ingress.sv: equalizer stream skid buffer and tone delivery
// =============================================================================

module slc_ingress (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           lead_rst_n,

    input  logic           eq_valid,
    output logic           eq_ready,
    input  logic [1:0]     eq_keep,
    input  logic [95:0]    eq_data,

    output logic [7:0]     tone_valid,
    output logic [359:0]   tone_data,
    input  logic [7:0]     tone_credit
);

    localparam int SLOT_W = 48;
    localparam int TONE_W = 45;
    localparam int CREDITS = 4;

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------

    logic [1:0]  entry_keep [2];
    logic [95:0] entry_data [2];
    logic        write_ptr;
    logic        read_ptr;
    logic [1:0]  count;
    logic        arrive;
    logic        dispatch;
    logic [1:0]  startup;

    // Data is written whenever eq_ready is 1, because eq_ready guarantees that
    // the entry under write_ptr is free. Only the count needs eq_valid, which
    // keeps the port pins one register away from any logic.
    always_ff @(posedge clk) begin
        if (eq_ready) begin
            entry_keep[write_ptr] <= eq_keep;
            entry_data[write_ptr] <= eq_data;
        end
    end

    assign arrive = eq_valid & eq_ready & (eq_keep != 2'b00);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
        end else begin
            if (arrive) begin
                write_ptr <= ~write_ptr;
            end
            if (dispatch) begin
                read_ptr <= ~read_ptr;
            end
            count <= count + 2'(arrive) - 2'(dispatch);
        end
    end

    // eq_ready: room for two beats after this cycle's dispatch. It is
    // cleared from the lead reset, two cycles before the logic behind it
    // resets, and rises four cycles after the logic leaves reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            startup <= 2'd0;
            eq_ready <= 1'b0;
        end else begin
            if (startup != 2'd3) begin
                startup <= startup + 2'd1;
            end
            eq_ready <= lead_rst_n & (startup == 2'd3) & (count == 2'(dispatch));
        end
    end

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    logic [1:0]        head_keep;
    logic [SLOT_W-1:0] head_slot0;
    logic [SLOT_W-1:0] head_slot1;
    logic [2:0]        head_line0;
    logic [2:0]        head_line1;
    logic [7:0]        need0;
    logic [7:0]        need1;
    logic [7:0]        line_ok;
    logic [2:0]        credit [8];
    logic [7:0]        credit_return;
    logic [7:0]        hold_valid;

    assign head_keep = entry_keep[read_ptr];
    assign head_slot0 = entry_data[read_ptr][SLOT_W-1:0];
    assign head_slot1 = entry_data[read_ptr][2*SLOT_W-1:SLOT_W];
    assign head_line0 = head_slot0[46:44];
    assign head_line1 = head_slot1[46:44];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            need0[k] = head_keep[0] & (head_line0 == 3'(k));
            need1[k] = head_keep[1] & (head_line1 == 3'(k));
            if (need0[k] & need1[k]) begin
                line_ok[k] = !hold_valid[k] & (credit[k] >= 3'd2);
            end else if (need0[k] | need1[k]) begin
                line_ok[k] = !hold_valid[k] & (credit[k] != 3'd0);
            end else begin
                line_ok[k] = 1'b1;
            end
        end
    end

    assign dispatch = (count != 2'd0) & (&line_ok);

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    // The partition's credit pulse is registered before use to keep the
    // return wire across the die out of the dispatch path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 8'd0;
        end else begin
            credit_return <= tone_credit;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (!rst_n) begin
                credit[k] <= 3'(CREDITS);
            end else begin
                credit[k] <= credit[k] + 3'(credit_return[k]) - (dispatch ? 3'(need0[k]) + 3'(need1[k]) : 3'd0);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Delivery and holding registers
    // -------------------------------------------------------------------------

    logic [TONE_W-1:0] slot0_tone;
    logic [TONE_W-1:0] slot1_tone;
    logic [TONE_W-1:0] hold_tone [8];

    // tone_data is {sync, tone, Q, I}; the line field is dropped
    assign slot0_tone = {head_slot0[47], head_slot0[43:0]};
    assign slot1_tone = {head_slot1[47], head_slot1[43:0]};

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (!rst_n) begin
                tone_valid[k] <= 1'b0;
                hold_valid[k] <= 1'b0;
            end else begin
                tone_valid[k] <= hold_valid[k] | (dispatch & (need0[k] | need1[k]));
                hold_valid[k] <= !hold_valid[k] & dispatch & need0[k] & need1[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (hold_valid[k]) begin
                tone_data[k*TONE_W +: TONE_W] <= hold_tone[k];
            end else if (dispatch & need0[k]) begin
                tone_data[k*TONE_W +: TONE_W] <= slot0_tone;
            end else if (dispatch & need1[k]) begin
                tone_data[k*TONE_W +: TONE_W] <= slot1_tone;
            end
            if (dispatch & need0[k] & need1[k]) begin
                hold_tone[k] <= slot1_tone;
            end
        end
    end

endmodule
