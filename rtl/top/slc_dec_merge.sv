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
    // Head state seen one cycle late
    // -------------------------------------------------------------------------

    // dec_ready goes only to the head's enable and to ready_copy. Every
    // other decision uses these copies, so the port pin sees one gate.
    logic ready_copy;
    logic valid_copy;
    logic offered_copy;
    logic consumed;

    assign consumed = offered_copy & (ready_copy | !valid_copy);

    // -------------------------------------------------------------------------
    // Holding registers
    // -------------------------------------------------------------------------

    // A line's word is taken into its holding register as soon as it reaches
    // the line_out head, instead of at the line's phase. A word that waited
    // in line_out for its phase returned its reservation too late for the
    // line's next tone start, which then slipped by a cycle.
    logic [7:0]        hold_valid;
    logic [WORD_W-1:0] hold_word [8];
    logic [7:0]        port_take;
    logic [7:0]        line_take;
    logic [7:0]        hold_next;

    assign port_take = line_valid & line_ready;
    assign hold_next = (hold_valid & ~line_take) | port_take;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (port_take[k]) begin
                hold_word[k] <= line_word[k*WORD_W +: WORD_W];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Gather
    // -------------------------------------------------------------------------

    logic [1:0]        phase;
    logic              room;
    logic [2:0]        line0;
    logic [2:0]        line1;
    logic [WORD_W-1:0] word0;
    logic [WORD_W-1:0] word1;
    logic [1:0]        take;
    logic [63:0]       beat_data;
    logic              push;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            line_take[k] = hold_valid[k] & room & (phase == 2'(k / 2));
        end
    end

    assign line0 = {phase, 1'b0};
    assign line1 = {phase, 1'b1};
    assign word0 = hold_word[line0];
    assign word1 = hold_word[line1];
    assign take[0] = line_take[line0];
    assign take[1] = line_take[line1];
    assign push = |take;

    // The partition word has no line field, so it is inserted here
    assign beat_data[31:0] = take[0] ? {word0[28:24], line0, word0[23:0]} : 32'd0;
    assign beat_data[63:32] = take[1] ? {word1[28:24], line1, word1[23:0]} : 32'd0;

    // -------------------------------------------------------------------------
    // Spare entries
    // -------------------------------------------------------------------------

    // Every gathered beat is written to a spare entry. Two entries are needed
    // because a beat is gathered from registered state before the head is
    // known to move, so it may be gathered while the previous one still waits.
    logic [1:0]  spare_keep [2];
    logic [63:0] spare_data [2];
    logic [1:0]  held;
    logic [1:0]  pending;
    logic        write_index;
    logic        read_base;
    logic        read_index;
    logic        offered;
    logic [1:0]  held_next;
    logic        room_next;
    logic [1:0]  phase_next;
    logic [7:0]  take_next;

    assign pending = held - 2'(consumed);
    assign read_index = read_base ^ consumed;
    assign offered = (pending != 2'd0) | push;
    assign held_next = pending + 2'(push);

    // Phase holds while both spares are in use
    assign room = held <= 2'd1;
    assign room_next = held_next <= 2'd1;
    assign phase_next = room ? phase + 2'd1 : phase;

    // A line is also ready when its holding register is sure to be taken in
    // the next cycle, so a full register is refilled without a gap.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            take_next[k] = room_next & (phase_next == 2'(k / 2));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
            held <= 2'd0;
            write_index <= 1'b0;
            read_base <= 1'b0;
            hold_valid <= 8'h00;
            line_ready <= 8'h00;
            ready_copy <= 1'b0;
            valid_copy <= 1'b0;
            offered_copy <= 1'b0;
        end else begin
            phase <= phase_next;
            held <= held_next;
            write_index <= write_index ^ push;
            read_base <= read_index;
            hold_valid <= hold_next;
            line_ready <= ~hold_next | take_next;
            ready_copy <= dec_ready;
            valid_copy <= dec_valid;
            offered_copy <= offered;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            spare_keep[write_index] <= take;
            spare_data[write_index] <= beat_data;
        end
    end

    // -------------------------------------------------------------------------
    // Head
    // -------------------------------------------------------------------------

    // With no beat pending the head takes the beat gathered in this cycle,
    // which is also being written to the spare at read_index.
    logic head_load;
    logic from_spare;

    assign head_load = !dec_valid | dec_ready;
    assign from_spare = pending != 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_keep <= 2'b00;
        end else if (head_load) begin
            dec_valid <= offered;
            dec_keep <= from_spare ? spare_keep[read_index] : take;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            if (from_spare) begin
                dec_data <= spare_data[read_index];
            end else begin
                dec_data <= beat_data;
            end
        end
    end

endmodule
