// =============================================================================
// slc_rpt_merge.sv: error samples of eight lines packed into beats
// =============================================================================

module slc_rpt_merge (
    input  logic           clk,
    input  logic           rst_n,

    input  logic [7:0]     line_valid,
    output logic [7:0]     line_ready,
    input  logic [223:0]   line_sample,

    output logic           rpt_valid,
    input  logic           rpt_ready,
    output logic [3:0]     rpt_keep,
    output logic [2:0]     rpt_line,
    output logic [47:0]    rpt_tone,
    output logic [63:0]    rpt_data
);

    localparam int SAMPLE_W = 28;

    // -------------------------------------------------------------------------
    // Head state seen one cycle late
    // -------------------------------------------------------------------------

    // rpt_ready goes only to the head's enable and to ready_copy. The turn,
    // the fill counters and the line readies are decided from these copies.
    logic ready_copy;
    logic valid_copy;
    logic offered_copy;
    logic consumed;
    logic spare_held;
    logic pending;
    logic room;

    assign consumed = offered_copy & (ready_copy | !valid_copy);
    assign pending = spare_held & !consumed;
    assign room = !pending;

    // -------------------------------------------------------------------------
    // Packing registers
    // -------------------------------------------------------------------------

    logic [2:0]  turn;
    logic [7:0]  take;
    logic [2:0]  fill [8];
    logic [11:0] pack_tone [8][4];
    logic [15:0] pack_error [8][4];

    assign take = line_valid & line_ready;

    // A line is not offered to its partition while it holds the turn, so a
    // sample never lands in a register that is being sent.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (take[k]) begin
                pack_tone[k][fill[k][1:0]] <= line_sample[k*SAMPLE_W+16 +: 12];
                pack_error[k][fill[k][1:0]] <= line_sample[k*SAMPLE_W +: 16];
            end
        end
    end

    logic [2:0] turn_next;
    logic [2:0] fill_kept [8];
    logic [2:0] fill_next [8];
    logic [2:0] fill_most [8];

    assign turn_next = room ? turn + 3'd1 : turn;

    // The ready is set from the most that the fill can reach in this cycle,
    // which counts a sample wherever the line is ready and keeps the
    // partition's valid out of the path. A line at three samples is ready in
    // every other cycle until it takes its fourth.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            fill_kept[k] = (room & (turn == 3'(k))) ? 3'd0 : fill[k];
            fill_next[k] = fill_kept[k] + 3'(take[k]);
            fill_most[k] = fill_kept[k] + 3'(line_ready[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 3'd0;
            for (int k = 0; k < 8; k++) begin
                fill[k] <= 3'd0;
            end
            line_ready <= 8'h00;
        end else begin
            turn <= turn_next;
            for (int k = 0; k < 8; k++) begin
                fill[k] <= fill_next[k];
                line_ready[k] <= (fill_most[k] <= 3'd3) & (turn_next != 3'(k));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Spare entry
    // -------------------------------------------------------------------------

    logic        push;
    logic        offered;
    logic [3:0]  beat_keep;
    logic [47:0] beat_tone;
    logic [63:0] beat_data;
    logic [3:0]  spare_keep;
    logic [2:0]  spare_line;
    logic [47:0] spare_tone;
    logic [63:0] spare_data;

    assign push = room & (fill[turn] != 3'd0);
    assign offered = pending | push;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            beat_keep[j] = fill[turn] > 3'(j);
            beat_tone[j*12 +: 12] = beat_keep[j] ? pack_tone[turn][j] : 12'd0;
            beat_data[j*16 +: 16] = beat_keep[j] ? pack_error[turn][j] : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_held <= 1'b0;
            ready_copy <= 1'b0;
            valid_copy <= 1'b0;
            offered_copy <= 1'b0;
        end else begin
            spare_held <= offered;
            ready_copy <= rpt_ready;
            valid_copy <= rpt_valid;
            offered_copy <= offered;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            spare_keep <= beat_keep;
            spare_line <= turn;
            spare_tone <= beat_tone;
            spare_data <= beat_data;
        end
    end

    // -------------------------------------------------------------------------
    // Head
    // -------------------------------------------------------------------------

    // With the spare free the head takes the beat packed in this cycle,
    // which is also being written to the spare.
    logic head_load;

    assign head_load = !rpt_valid | rpt_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_keep <= 4'd0;
        end else if (head_load) begin
            rpt_valid <= offered;
            rpt_keep <= pending ? spare_keep : beat_keep;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            if (pending) begin
                rpt_line <= spare_line;
                rpt_tone <= spare_tone;
                rpt_data <= spare_data;
            end else begin
                rpt_line <= turn;
                rpt_tone <= beat_tone;
                rpt_data <= beat_data;
            end
        end
    end

endmodule
