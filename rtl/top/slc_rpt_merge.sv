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
    // Packing registers
    // -------------------------------------------------------------------------

    logic [2:0]  turn;
    logic        send;
    logic [7:0]  take;
    logic [2:0]  fill [8];
    logic [11:0] pack_tone [8][4];
    logic [15:0] pack_error [8][4];

    assign send = !rpt_valid | rpt_ready;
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

    assign turn_next = send ? turn + 3'd1 : turn;

    // The ready is set as if a sample were taken in this cycle, which keeps
    // the partition's valid out of the path that decides it.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            fill_kept[k] = (send & (turn == 3'(k))) ? 3'd0 : fill[k];
            fill_next[k] = fill_kept[k] + 3'(take[k]);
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
                line_ready[k] <= (fill_kept[k] <= 3'd2) & (turn_next != 3'(k));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    logic [3:0]  send_keep;
    logic [47:0] send_tone;
    logic [63:0] send_data;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            send_keep[j] = fill[turn] > 3'(j);
            send_tone[j*12 +: 12] = send_keep[j] ? pack_tone[turn][j] : 12'd0;
            send_data[j*16 +: 16] = send_keep[j] ? pack_error[turn][j] : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_keep <= 4'd0;
        end else if (send) begin
            rpt_valid <= fill[turn] != 3'd0;
            rpt_keep <= send_keep;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            rpt_line <= turn;
            rpt_tone <= send_tone;
            rpt_data <= send_data;
        end
    end

endmodule
