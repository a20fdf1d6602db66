// =============================================================================
// slc_line_model.sv: port-level partition model for top tests
// =============================================================================

module slc_line (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        tone_valid,
    input  logic [44:0] tone_data,
    output logic        tone_credit,
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [28:0] dec_word,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [27:0] rpt_sample,
    input  logic        acc_valid,
    input  logic        acc_write,
    input  logic [1:0]  acc_space,
    input  logic [11:0] acc_index,
    input  logic [31:0] acc_wdata,
    input  logic [3:0]  acc_wstrb,
    output logic        acc_done,
    output logic [31:0] acc_rdata,
    output logic        held_update,
    output logic        busy
);

    import top_test_pkg::*;

    int          line;
    logic [44:0] tone_queue [$];
    logic [28:0] dec_queue [$];
    logic [27:0] rpt_queue [$];
    logic [31:0] table_word [2][4096];
    logic [31:0] line_reg [7];
    int unsigned gap;
    int unsigned dec_offer_cycle;
    int          done_wait;
    logic [31:0] result;

    initial begin
        string path;
        path = $sformatf("%m");
        line = -1;
        for (int c = 0; c + 6 < path.len(); c++) begin
            if (path.substr(c, c + 5) == "u_line") begin
                line = path.getc(c + 6) - "0";
            end
        end
    end

    // Scan chains pass straight through, so the top's stitching is visible
    assign scan_out = scan_mode ? scan_in : 4'd0;
    assign held_update = top_test_pkg::held[line];
    assign busy = top_test_pkg::busy[line];

    // Write with byte strobes
    function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] value;
        for (int b = 0; b < 4; b++) begin
            value[b*8 +: 8] = strobe[b] ? data[b*8 +: 8] : old[b*8 +: 8];
        end
        return value;
    endfunction

    always @(posedge clk_core) begin
        tone_credit <= 1'b0;
        acc_done <= 1'b0;
        if (!rst_n) begin
            tone_queue.delete();
            dec_queue.delete();
            rpt_queue.delete();
            dec_offered[line].delete();
            dec_taken[line].delete();
            rpt_taken[line].delete();
            dec_valid <= 1'b0;
            rpt_valid <= 1'b0;
            gap <= 0;
            done_wait <= -1;
            line_reg[0] <= 32'h00004000;
            line_reg[1] <= 32'h00001214;
            line_reg[2] <= 32'h0;
            line_reg[3] <= 32'h4;
            line_reg[4] <= 32'h0;
            line_reg[5] <= 32'h0;
            line_reg[6] <= 32'h0;
        end else begin
            // tone arrival
            if (tone_valid) begin
                if (tone_queue.size() == 4) begin
                    fail($sformatf("line %0d: tone delivered with no credit", line));
                end
                if (tone_expect[line].size() == 0) begin
                    fail($sformatf("line %0d: unexpected tone %h", line, tone_data));
                end else begin
                    if (tone_expect[line][0] !== tone_data) begin
                        fail($sformatf("line %0d: tone %h, expected %h", line, tone_data, tone_expect[line][0]));
                    end
                    void'(tone_expect[line].pop_front());
                end
                tone_queue.push_back(tone_data);
            end

            // one tone every consume_gap cycles
            if (gap != 0) begin
                gap <= gap - 1;
            end else if (!stall[line] && tone_queue.size() != 0) begin
                logic [44:0] tone;
                tone = tone_queue.pop_front();
                tone_credit <= 1'b1;
                gap <= consume_gap - 1;
                dec_queue.push_back({tone[3:0], tone[44], tone[43:32], tone[11:0] ^ tone[27:16]});
                if (tone[44]) begin
                    rpt_queue.push_back({tone[43:32], tone[23:16], tone[7:0]});
                end
            end

            // outputs, held until taken
            if (dec_valid && dec_ready) begin
                dec_expect[line].push_back(dec_word);
                dec_offered[line].push_back(dec_offer_cycle);
                dec_taken[line].push_back(core_cycle);
            end
            if (!dec_valid || dec_ready) begin
                dec_valid <= 1'b0;
                if (dec_queue.size() != 0 && $urandom_range(3) != 0) begin
                    dec_valid <= 1'b1;
                    dec_word <= dec_queue.pop_front();
                    dec_offer_cycle <= core_cycle;
                end
            end
            if (rpt_valid && rpt_ready) begin
                rpt_expect[line].push_back(rpt_sample);
                rpt_taken[line].push_back(core_cycle);
            end
            if (!rpt_valid || rpt_ready) begin
                rpt_valid <= 1'b0;
                if (rpt_queue.size() != 0 && $urandom_range(3) != 0) begin
                    rpt_valid <= 1'b1;
                    rpt_sample <= rpt_queue.pop_front();
                end
            end

            // register and table access
            if (acc_valid) begin
                access_count[line]++;
                if (done_wait >= 0) begin
                    fail($sformatf("line %0d: access strobe while one is open", line));
                end
                done_wait <= $urandom_range(done_delay_max);
            end else if (done_wait > 0) begin
                done_wait <= done_wait - 1;
            end else if (done_wait == 0) begin
                done_wait <= -1;
                acc_done <= 1'b1;
                if (acc_space == 2'd2) begin
                    result = line_reg[acc_index[2:0]];
                    if (acc_write && acc_index[2:0] < 4) begin
                        line_reg[acc_index[2:0]] <= merge(result, acc_wdata, acc_wstrb);
                    end
                end else begin
                    result = table_word[acc_space[0]][acc_index];
                    if (acc_write) begin
                        table_word[acc_space[0]][acc_index] <= merge(result, acc_wdata, acc_wstrb);
                    end
                end
                acc_rdata <= acc_write ? 32'hDEAD0000 : result;
            end
        end
    end

endmodule
