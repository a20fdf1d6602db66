// =============================================================================
// slc_dec_merge.sv: decision words of eight lines onto one stream
// =============================================================================

module slc_dec_merge (
    input  logic           clk,
    input  logic           rst_n,

    input  logic [7:0]     line_valid,
    output logic [7:0]     line_ready,
    input  logic [231:0]   line_word,

    output logic           dec_valid,
    input  logic           dec_ready,
    output logic [1:0]     dec_keep,
    output logic [63:0]    dec_data
);

    localparam int WORD_W = 29;

    // -------------------------------------------------------------------------
    // Gather
    // -------------------------------------------------------------------------

    logic [1:0]        phase;
    logic [2:0]        line0;
    logic [2:0]        line1;
    logic [WORD_W-1:0] word0;
    logic [WORD_W-1:0] word1;
    logic [1:0]        take;
    logic [63:0]       beat_data;
    logic              gather;
    logic              push;
    logic              spare_valid;
    logic [1:0]        spare_keep;
    logic [63:0]       spare_data;

    assign line0 = {phase, 1'b0};
    assign line1 = {phase, 1'b1};
    assign word0 = line_word[line0*WORD_W +: WORD_W];
    assign word1 = line_word[line1*WORD_W +: WORD_W];
    assign take[0] = line_valid[line0] & line_ready[line0];
    assign take[1] = line_valid[line1] & line_ready[line1];
    assign push = |take;

    // The partition word has no line field, so it is inserted here
    assign beat_data[31:0] = take[0] ? {word0[28:24], line0, word0[23:0]} : 32'd0;
    assign beat_data[63:32] = take[1] ? {word1[28:24], line1, word1[23:0]} : 32'd0;

    // A beat is gathered in every cycle in which the spare entry is free, so
    // the phase and the line readies depend on registers alone.
    assign gather = !spare_valid;

    // -------------------------------------------------------------------------
    // Output register and spare entry
    // -------------------------------------------------------------------------

    logic head_load;
    logic spare_valid_next;
    logic [1:0] phase_next;

    assign head_load = !dec_valid | dec_ready;
    assign spare_valid_next = spare_valid ? !head_load : (push & !head_load);
    assign phase_next = gather ? phase + 2'd1 : phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            spare_valid <= 1'b0;
            phase <= 2'd0;
            line_ready <= 8'h00;
            dec_keep <= 2'b00;
        end else begin
            if (head_load) begin
                dec_valid <= spare_valid | push;
                dec_keep <= spare_valid ? spare_keep : take;
            end
            spare_valid <= spare_valid_next;
            phase <= phase_next;
            for (int k = 0; k < 8; k++) begin
                line_ready[k] <= (phase_next == 2'(k / 2)) & !spare_valid_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            if (spare_valid) begin
                dec_data <= spare_data;
            end else begin
                dec_data <= beat_data;
            end
        end
        if (gather & push) begin
            spare_keep <= take;
            spare_data <= beat_data;
        end
    end

endmodule
