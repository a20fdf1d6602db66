// =============================================================================
// top_units_tb.sv: top-level units against port-level partition models
// =============================================================================

`timescale 1ns / 1ps

module top_units_tb;

    import top_test_pkg::*;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] NO_RESPONSE = 2'b11;
    localparam int AXI_TIMEOUT = 400;
    localparam int DEC_WAIT_LIMIT = 5;
    localparam int DEC_HOLD_LIMIT = 4;
    localparam int RPT_WAIT_LIMIT = 8;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_cfg_n = 1'b0;
    logic        eq_valid = 1'b0;
    logic        eq_ready;
    logic [1:0]  eq_keep = 2'b00;
    logic [95:0] eq_data = '0;
    logic        dec_valid;
    logic        dec_ready = 1'b0;
    logic [1:0]  dec_keep;
    logic [63:0] dec_data;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic [3:0]  rpt_keep;
    logic [2:0]  rpt_line;
    logic [47:0] rpt_tone;
    logic [63:0] rpt_data;
    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [18:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [18:0] axi_araddr = '0;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    ruston_slc dut (.*);

    // Rising edges aligned, clk_cfg at half the rate
    always #0.5 clk_core = ~clk_core;

    initial begin
        forever begin
            #0.5 clk_cfg = 1'b1;
            #1.0 clk_cfg = 1'b0;
            #0.5;
        end
    end

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    // -------------------------------------------------------------------------
    // Reset and ready rules
    // -------------------------------------------------------------------------

    logic core_in_reset_q = 1'b1;
    logic cfg_in_reset_q = 1'b1;
    int   core_out_of_reset = 0;

    always @(posedge clk_core) begin
        if (core_in_reset_q && eq_ready) begin
            fail("eq_ready is 1 during the core reset");
        end
        if (eq_ready && core_out_of_reset < 4) begin
            fail($sformatf("eq_ready is 1 %0d cycles after the core reset", core_out_of_reset));
        end
        if (!dut.core_rst_n && eq_ready) begin
            fail("eq_ready is 1 at an edge that resets the core logic");
        end
        if (core_out_of_reset == 4 && !eq_ready) begin
            fail("eq_ready is still 0 four cycles after the core reset");
        end
        core_in_reset_q <= !dut.core_rst_n;
        core_out_of_reset <= !dut.core_rst_n ? 0 : core_out_of_reset + 1;
    end

    logic core_seen_by_cfg_q = 1'b1;

    // Latest AXI accept after rst_core_n falls and before the core logic resets
    int core_edges_after_fall = 1000;
    bit core_logic_reset_seen = 1;
    int last_accept_edge = 0;

    always @(posedge clk_core) begin
        core_edges_after_fall <= core_edges_after_fall + 1;
        if (!dut.core_rst_n) begin
            core_logic_reset_seen <= 1;
        end
    end

    always @(posedge clk_cfg) begin
        if (!core_logic_reset_seen && dut.core_rst_n && (axi_awvalid & axi_awready | axi_wvalid & axi_wready | axi_arvalid & axi_arready)) begin
            if (core_edges_after_fall + 1 > last_accept_edge) begin
                last_accept_edge = core_edges_after_fall + 1;
            end
        end
    end

    always @(posedge clk_cfg) begin
        if ((core_seen_by_cfg_q | cfg_in_reset_q) && (axi_awready | axi_wready | axi_arready)) begin
            fail("an AXI ready is 1 while a domain is in reset");
        end
        if (!dut.core_rst_n && (axi_awready | axi_wready | axi_arready)) begin
            fail("an AXI ready is 1 at an edge that resets the core logic");
        end
        cfg_in_reset_q <= !dut.cfg_rst_n;
        core_seen_by_cfg_q <= !dut.core_rst_n;
    end

    // -------------------------------------------------------------------------
    // Ports against the reset pins
    // -------------------------------------------------------------------------

    // From the fall of a reset pin until the logic behind a port has been
    // reset, every valid and ready of that domain must be 0 at each edge. A
    // master or stream partner out of reset after a pulse of the minimum
    // length then sees nothing from before the pulse.
    bit core_port_closed = 0;
    bit core_logic_reset = 0;
    bit cfg_port_closed = 0;
    bit cfg_logic_reset = 0;
    int core_closed_edges = 0;
    int cfg_closed_edges = 0;

    // Scan mode holds the gates open and the synchronized resets off.
    always @(negedge rst_core_n) begin
        if (!scan_mode) begin
            core_port_closed = 1;
            core_logic_reset = 0;
        end
    end

    always @(negedge rst_cfg_n) begin
        if (!scan_mode) begin
            cfg_port_closed = 1;
            cfg_logic_reset = 0;
        end
    end

    always @(posedge clk_core) begin
        if (core_port_closed) begin
            core_closed_edges++;
            if (eq_ready || dec_valid || rpt_valid) begin
                fail($sformatf("eq_ready %b dec_valid %b rpt_valid %b at core edge %0d after rst_core_n fell, before the core logic was reset",
                    eq_ready, dec_valid, rpt_valid, core_closed_edges));
            end
            if (!dut.core_rst_n) begin
                core_logic_reset = 1;
            end else if (core_logic_reset && rst_core_n) begin
                core_port_closed = 0;
                core_closed_edges = 0;
            end
        end
    end

    always @(posedge clk_cfg) begin
        if (cfg_port_closed) begin
            cfg_closed_edges++;
            if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
                fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b at cfg edge %0d after rst_cfg_n fell, before the cfg logic was reset",
                    axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cfg_closed_edges));
            end
            if (!dut.cfg_rst_n) begin
                cfg_logic_reset = 1;
            end else if (cfg_logic_reset && rst_cfg_n) begin
                cfg_port_closed = 0;
                cfg_closed_edges = 0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // AXI4-Lite monitor
    // -------------------------------------------------------------------------

    int   aw_count = 0;
    int   w_count = 0;
    int   ar_count = 0;
    int   b_count = 0;
    int   r_count = 0;
    int   writes_open;
    int   reads_open;
    logic bvalid_q = 1'b0;
    logic bready_q = 1'b0;
    logic rvalid_q = 1'b0;
    logic rready_q = 1'b0;
    logic [1:0]  bresp_q;
    logic [33:0] rbeat_q;

    assign writes_open = (aw_count < w_count ? aw_count : w_count) - b_count;
    assign reads_open = ar_count - r_count;

    always @(posedge clk_cfg) begin
        if (axi_awvalid && axi_awready) begin
            aw_count++;
        end
        if (axi_wvalid && axi_wready) begin
            w_count++;
        end
        if (axi_arvalid && axi_arready) begin
            ar_count++;
        end
        if (axi_bvalid && axi_bready) begin
            if (writes_open <= 0) begin
                fail("write response with no write open");
            end
            b_count++;
        end
        if (axi_rvalid && axi_rready) begin
            if (reads_open <= 0) begin
                fail("read response with no read open");
            end
            r_count++;
        end
        if (writes_open + reads_open > 1) begin
            fail($sformatf("more than one transaction accepted: aw %0d w %0d ar %0d b %0d r %0d", aw_count, w_count, ar_count, b_count, r_count));
        end
        if (dut.cfg_rst_n && !cfg_in_reset_q && !cfg_port_closed && bvalid_q && !bready_q && (!axi_bvalid || axi_bresp != bresp_q)) begin
            fail("write response changed before it was taken");
        end
        if (dut.cfg_rst_n && !cfg_in_reset_q && !cfg_port_closed && rvalid_q && !rready_q && (!axi_rvalid || {axi_rresp, axi_rdata} != rbeat_q)) begin
            fail("read response changed before it was taken");
        end
        // A cfg reset drops every open transaction once it has acted
        if (!dut.cfg_rst_n) begin
            aw_count = 0;
            w_count = 0;
            ar_count = 0;
            b_count = 0;
            r_count = 0;
        end
        bvalid_q <= axi_bvalid;
        bready_q <= axi_bready;
        bresp_q <= axi_bresp;
        rvalid_q <= axi_rvalid;
        rready_q <= axi_rready;
        rbeat_q <= {axi_rresp, axi_rdata};
    end


    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    // A cfg reset also resets the master
    function automatic void drop_transaction();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
    endfunction

    // The master drives and samples at the falling edge of clk_cfg, where
    // every value is the one that the next rising edge will take.
    // order 0 sends address and data together, 1 address first, 2 data first
    task automatic axi_write(input logic [18:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output logic [1:0] resp);
        bit addr_done;
        bit data_done;
        int wait_cycles;
        addr_done = 0;
        data_done = 0;
        wait_cycles = 0;
        resp = NO_RESPONSE;
        @(negedge clk_cfg);
        if (order != 2) begin
            axi_awvalid = 1'b1;
            axi_awaddr = addr;
        end
        if (order != 1) begin
            axi_wvalid = 1'b1;
            axi_wdata = data;
            axi_wstrb = strobe;
        end
        while (!(addr_done && data_done)) begin
            bit addr_move;
            bit data_move;
            addr_move = axi_awvalid & axi_awready;
            data_move = axi_wvalid & axi_wready;
            @(negedge clk_cfg);
            if (addr_move) begin
                addr_done = 1;
                axi_awvalid = 1'b0;
            end
            if (data_move) begin
                data_done = 1;
                axi_wvalid = 1'b0;
            end
            if (order == 1 && addr_done && !data_done && !axi_wvalid) begin
                axi_wvalid = 1'b1;
                axi_wdata = data;
                axi_wstrb = strobe;
            end
            if (order == 2 && data_done && !addr_done && !axi_awvalid) begin
                axi_awvalid = 1'b1;
                axi_awaddr = addr;
            end
            if (abandon) begin
                drop_transaction();
                return;
            end
            if (++wait_cycles > AXI_TIMEOUT) begin
                fail($sformatf("write to %h not accepted", addr));
                return;
            end
        end
        repeat ($urandom_range(2)) @(negedge clk_cfg);
        axi_bready = 1'b1;
        while (!axi_bvalid) begin
            @(negedge clk_cfg);
            if (abandon) begin
                drop_transaction();
                return;
            end
            if (++wait_cycles > AXI_TIMEOUT) begin
                fail($sformatf("write to %h not answered", addr));
                return;
            end
        end
        resp = axi_bresp;
        @(negedge clk_cfg);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [18:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int wait_cycles;
        wait_cycles = 0;
        resp = NO_RESPONSE;
        data = 'x;
        @(negedge clk_cfg);
        axi_arvalid = 1'b1;
        axi_araddr = addr;
        while (!axi_arready) begin
            @(negedge clk_cfg);
            if (abandon) begin
                drop_transaction();
                return;
            end
            if (++wait_cycles > AXI_TIMEOUT) begin
                fail($sformatf("read of %h not accepted", addr));
                return;
            end
        end
        @(negedge clk_cfg);
        axi_arvalid = 1'b0;
        repeat ($urandom_range(2)) @(negedge clk_cfg);
        axi_rready = 1'b1;
        while (!axi_rvalid) begin
            @(negedge clk_cfg);
            if (abandon) begin
                drop_transaction();
                return;
            end
            if (++wait_cycles > AXI_TIMEOUT) begin
                fail($sformatf("read of %h not answered", addr));
                return;
            end
        end
        data = axi_rdata;
        resp = axi_rresp;
        @(negedge clk_cfg);
        axi_rready = 1'b0;
    endtask

    task automatic expect_read(input logic [18:0] addr, input logic [31:0] value, input logic [1:0] resp_expected);
        logic [31:0] data;
        logic [1:0] resp;
        axi_read(addr, data, resp);
        if (resp !== resp_expected || data !== value) begin
            fail($sformatf("read %h gave %h resp %0d, expected %h resp %0d", addr, data, resp, value, resp_expected));
        end
    endtask

    task automatic expect_write(input logic [18:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] resp_expected);
        logic [1:0] resp;
        axi_write(addr, data, strobe, $urandom_range(2), resp);
        if (resp !== resp_expected) begin
            fail($sformatf("write %h gave resp %0d, expected %0d", addr, resp, resp_expected));
        end
    endtask

    function automatic logic [18:0] gain_addr(int line, int tone);
        return 19'(line * 'h4000 + tone * 4);
    endfunction

    function automatic logic [18:0] hist_addr(int line, int tone);
        return 19'('h20000 + line * 'h4000 + tone * 4);
    endfunction

    function automatic logic [18:0] reg_addr(int line, int offset);
        return 19'('h40000 + line * 'h100 + offset);
    endfunction

    // -------------------------------------------------------------------------
    // Stream ports
    // -------------------------------------------------------------------------

    bit   verbose = $test$plusargs("verbose");
    bit   abandon = 0;
    int   pattern = 0;
    int   beats_sent = 0;
    int   beats_wanted = 0;
    int   first_beat_cycle = 0;
    int   last_beat_cycle = 0;
    int   cycle = 0;
    int   ready_percent = 100;
    bit   ready_alternate = 0;
    int   sync_percent = 50;
    bit   wait_check = 0;
    int   dec_wait_max = 0;
    int   dec_hold_max = 0;
    int   rpt_wait_max = 0;
    int   valid_percent = 100;
    logic dec_valid_q = 1'b0;
    logic dec_ready_q = 1'b0;
    logic [65:0] dec_beat_q;
    logic rpt_valid_q = 1'b0;
    logic rpt_ready_q = 1'b0;
    logic [118:0] rpt_beat_q;

    function automatic logic [47:0] make_slot(int line, logic sync);
        logic [15:0] i_part;
        logic [15:0] q_part;
        i_part = 16'($urandom);
        q_part = 16'($urandom);
        return {sync, 3'(line), 12'($urandom), q_part, i_part};
    endfunction

    function automatic logic [44:0] tone_of(logic [47:0] slot);
        return {slot[47], slot[43:0]};
    endfunction

    // Beats are built at the edge where the previous one moves
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        core_cycle <= core_cycle + 1;
        if (eq_valid && eq_ready) begin
            if (eq_keep[0]) begin
                tone_expect[eq_data[46:44]].push_back(tone_of(eq_data[47:0]));
            end
            if (eq_keep[1]) begin
                tone_expect[eq_data[94:92]].push_back(tone_of(eq_data[95:48]));
            end
            if (beats_sent == 0) begin
                first_beat_cycle <= cycle;
            end
            last_beat_cycle <= cycle;
            beats_sent <= beats_sent + 1;
        end
        if (!eq_valid || eq_ready) begin
            eq_valid <= 1'b0;
            if (beats_sent + int'(eq_valid & eq_ready) < beats_wanted && $urandom_range(99) < valid_percent) begin
                int line0;
                int line1;
                int index;
                index = beats_sent + int'(eq_valid & eq_ready);
                eq_valid <= 1'b1;
                eq_keep <= 2'b11;
                case (pattern)
                    0: begin
                        line0 = (2 * index) % 8;
                        line1 = (2 * index + 1) % 8;
                    end
                    1: begin
                        line0 = index % 8;
                        line1 = index % 8;
                    end
                    3: begin
                        line0 = (index / 2) % 8;
                        line1 = (index / 2) % 8;
                    end
                    default: begin
                        line0 = $urandom_range(7);
                        line1 = $urandom_range(7);
                        eq_keep <= 2'($urandom_range(3));
                    end
                endcase
                eq_data <= {make_slot(line1, $urandom_range(99) < sync_percent), make_slot(line0, $urandom_range(99) < sync_percent)};
            end
        end
    end

    // Decision port check
    always @(posedge clk_core) begin
        if (dec_valid_q && !dec_ready_q && (!dec_valid || {dec_keep, dec_data} != dec_beat_q)) begin
            fail("decision beat changed before it moved");
        end
        if (dec_valid && dec_ready) begin
            if (dec_keep == 2'b00) begin
                fail("decision beat with no word");
            end
            if (dec_keep == 2'b11 && dec_data[26:25] != dec_data[58:57]) begin
                fail($sformatf("lines %0d and %0d of two phases share a decision beat", dec_data[26:24], dec_data[58:56]));
            end
            for (int j = 0; j < 2; j++) begin
                logic [31:0] word;
                int line;
                word = dec_data[j*32 +: 32];
                line = int'(word[26:24]);
                if (!dec_keep[j]) begin
                    if (word != 0) begin
                        fail("empty decision slot is not zero");
                    end
                end else if (line % 2 != j) begin
                    fail($sformatf("line %0d word in slot %0d", line, j));
                end else if (dec_expect[line].size() == 0) begin
                    fail($sformatf("unexpected decision %h", word));
                end else begin
                    logic [28:0] expected;
                    expected = dec_expect[line].pop_front();
                    if (dec_taken[line].size() != 0) begin
                        int waited;
                        int held_back;
                        waited = int'(core_cycle - dec_taken[line][0]);
                        held_back = int'(dec_taken[line].pop_front() - dec_offered[line].pop_front());
                        if (wait_check && waited > dec_wait_max) begin
                            dec_wait_max = waited;
                        end
                        if (wait_check && held_back > dec_hold_max) begin
                            dec_hold_max = held_back;
                        end
                    end
                    if ({word[31:27], word[23:0]} != expected) begin
                        fail($sformatf("decision %h, expected %h of line %0d", word, expected, line));
                    end
                end
            end
        end
        dec_valid_q <= dec_valid;
        dec_ready_q <= dec_ready;
        dec_beat_q <= {dec_keep, dec_data};
        dec_ready <= ready_alternate ? !dec_ready : $urandom_range(99) < ready_percent;
    end

    // Report port check
    always @(posedge clk_core) begin
        if (rpt_valid_q && !rpt_ready_q && (!rpt_valid || {rpt_keep, rpt_line, rpt_tone, rpt_data} != rpt_beat_q)) begin
            fail("report beat changed before it moved");
        end
        if (rpt_valid && rpt_ready) begin
            if (!(rpt_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
                fail($sformatf("report keep %b", rpt_keep));
            end
            for (int j = 0; j < 4; j++) begin
                logic [27:0] sample;
                sample = {rpt_tone[j*12 +: 12], rpt_data[j*16 +: 16]};
                if (!rpt_keep[j]) begin
                    if (sample != 0) begin
                        fail("empty report sample is not zero");
                    end
                end else if (rpt_expect[rpt_line].size() == 0) begin
                    fail($sformatf("unexpected report sample %h of line %0d", sample, rpt_line));
                end else begin
                    logic [27:0] expected;
                    expected = rpt_expect[rpt_line].pop_front();
                    if (rpt_taken[rpt_line].size() != 0) begin
                        int waited;
                        waited = int'(core_cycle - rpt_taken[rpt_line].pop_front());
                        if (wait_check && waited > rpt_wait_max) begin
                            rpt_wait_max = waited;
                        end
                    end
                    if (sample != expected) begin
                        fail($sformatf("report sample %h, expected %h of line %0d", sample, expected, rpt_line));
                    end
                end
            end
        end
        rpt_valid_q <= rpt_valid;
        rpt_ready_q <= rpt_ready;
        rpt_beat_q <= {rpt_keep, rpt_line, rpt_tone, rpt_data};
        rpt_ready <= ready_alternate ? !rpt_ready : $urandom_range(99) < ready_percent;
    end

    function automatic bit streams_empty();
        for (int k = 0; k < 8; k++) begin
            if (tone_expect[k].size() != 0 || dec_expect[k].size() != 0 || rpt_expect[k].size() != 0) begin
                return 0;
            end
        end
        return !dec_valid && !rpt_valid;
    endfunction

    task automatic send_beats(int count, int which, output int cycles);
        pattern = which;
        beats_sent = 0;
        beats_wanted = count;
        wait (beats_sent == count);
        cycles = last_beat_cycle - first_beat_cycle + 1;
        for (int wait_cycles = 0; !streams_empty(); wait_cycles++) begin
            core_cycles(1);
            if (wait_cycles > 20000) begin
                fail("streams did not drain");
                break;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic reset_both();
        rst_core_n <= 1'b0;
        rst_cfg_n <= 1'b0;
        core_cycles(6);
        rst_core_n <= 1'b1;
        rst_cfg_n <= 1'b1;
        core_cycles(8);
    endtask

    // Minimum lengths, starting 0.3 ns after a core edge. The shortest pulse
    // is caught on one edge fewer, as a minimum-length pulse is when the
    // synchronizer misses its first edge.
    task automatic pulse_reset(bit core, bit shortest = 0);
        #0.3;
        if (core) begin
            rst_core_n = 1'b0;
            core_edges_after_fall = 0;
            core_logic_reset_seen = 0;
            repeat (shortest ? 2 : 3) @(posedge clk_core);
            #0.2;
            rst_core_n = 1'b1;
        end else begin
            rst_cfg_n = 1'b0;
            repeat (shortest ? 1 : 2) @(posedge clk_cfg);
            #0.2;
            rst_cfg_n = 1'b1;
        end

        // Return after the reset has passed its synchronizer and pipeline
        core_cycles(10);
    endtask

    // Exactly the minimum length, from 0.1 ns before an edge of the reset's
    // own clock, with the first synchronizer stage forced the wrong way, as
    // a metastable stage may resolve. lose 1 loses the first edge inside the
    // pulse (stage at 1), lose 2 the first edge after it (stage at 0).
    task automatic pulse_reset_lost_edge(bit core, int lose);
        if (core) begin
            @(posedge clk_core);
            #0.9;
            rst_core_n = 1'b0;
            core_edges_after_fall = 0;
            core_logic_reset_seen = 0;
            if (lose == 1) begin
                @(posedge clk_core);
                #0.01;
                force dut.u_core_rst_sync.stage[0] = 1'b1;
                #0.5;
                release dut.u_core_rst_sync.stage[0];
                #2.49;
            end else begin
                #3.0;
            end
            rst_core_n = 1'b1;
            if (lose == 2) begin
                @(posedge clk_core);
                #0.01;
                force dut.u_core_rst_sync.stage[0] = 1'b0;
                #0.5;
                release dut.u_core_rst_sync.stage[0];
            end
        end else begin
            @(posedge clk_cfg);
            #1.9;
            rst_cfg_n = 1'b0;
            if (lose == 1) begin
                @(posedge clk_cfg);
                #0.01;
                force dut.u_cfg_rst_sync.stage[0] = 1'b1;
                #1.0;
                release dut.u_cfg_rst_sync.stage[0];
                #2.99;
            end else begin
                #4.0;
            end
            rst_cfg_n = 1'b1;
            if (lose == 2) begin
                @(posedge clk_cfg);
                #0.01;
                force dut.u_cfg_rst_sync.stage[0] = 1'b0;
                #1.0;
                release dut.u_cfg_rst_sync.stage[0];
            end
        end
        core_cycles(10);
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    task automatic test_ingress();
        int cycles;
        send_beats(2000, 0, cycles);
        $display("FIGURE ingress_cycles_per_1000_beats_spread %0d", cycles * 1000 / 2000);
        if (cycles > 2010) begin
            fail($sformatf("2000 beats over all lines took %0d cycles", cycles));
        end
        send_beats(2000, 1, cycles);
        $display("FIGURE ingress_cycles_per_1000_beats_same_line %0d", cycles * 1000 / 2000);
        if (cycles > 2010) begin
            fail($sformatf("2000 same-line beats took %0d cycles", cycles));
        end

        send_beats(400, 3, cycles);

        // stalled lines fill their credits and hold the stream
        fork
            begin
                for (int step = 0; step < 40; step++) begin
                    core_cycles(50);
                    for (int k = 0; k < 8; k++) begin
                        stall[k] = $urandom_range(3) == 0;
                    end
                end
                for (int k = 0; k < 8; k++) begin
                    stall[k] = 0;
                end
            end
            begin
                valid_percent = 70;
                send_beats(3000, 2, cycles);
                valid_percent = 100;
            end
        join
    endtask

    task automatic test_merge();
        int cycles;
        ready_percent = 50;
        send_beats(3000, 2, cycles);
        ready_percent = 10;
        send_beats(1000, 0, cycles);
        ready_percent = 100;
        consume_gap = 1;
        send_beats(2000, 2, cycles);
        consume_gap = 4;

        // ready every other cycle, then stalls of both streams in bursts
        ready_alternate = 1;
        send_beats(1000, 2, cycles);
        ready_alternate = 0;
        fork
            begin
                while (beats_wanted != 0) begin
                    ready_percent = $urandom_range(1) ? 100 : 0;
                    core_cycles($urandom_range(1, 40));
                end
            end
            begin
                send_beats(2000, 0, cycles);
                beats_wanted = 0;
            end
        join
        ready_percent = 100;

        // Every line at one tone every four cycles, all of them sync tones,
        // with both ports ready. A word is timed from the cycle in which the
        // merge takes it into the line's holding register, and waits at most
        // for the line's next decision slot and one cycle in the head. A line
        // is held back only until its previous word leaves that register, at
        // most one slot period after the offer. A sample is timed from the
        // cycle in which the merge takes it, since the merge holds a line
        // back while its packing register is nearly full, and waits at most
        // for the line's next report turn and the head.
        sync_percent = 100;
        wait_check = 1;
        send_beats(2000, 0, cycles);
        wait_check = 0;
        sync_percent = 50;
        $display("FIGURE merge_dec_wait_max_cycles %0d", dec_wait_max);
        $display("FIGURE merge_dec_hold_max_cycles %0d", dec_hold_max);
        $display("FIGURE merge_rpt_wait_max_cycles %0d", rpt_wait_max);
        if (dec_wait_max > DEC_WAIT_LIMIT) begin
            fail($sformatf("a decision word waited %0d cycles at a ready port", dec_wait_max));
        end
        if (dec_hold_max > DEC_HOLD_LIMIT) begin
            fail($sformatf("a line was held back %0d cycles from a ready port", dec_hold_max));
        end
        if (rpt_wait_max > RPT_WAIT_LIMIT) begin
            fail($sformatf("a report sample waited %0d cycles at a ready port", rpt_wait_max));
        end
    endtask

    // One line at one tone every four cycles, every tone a sync tone, with
    // rpt_ready held at 0 for each length of stop_cycles. The line's packing
    // register fills to four during the stop, so the first beat that the
    // merge packs after the release must be full. That beat is the one that
    // holds the last sample the merge took before the release.
    task automatic test_report_fill();
        int          stop_cycles [4] = '{100, 250, 400, 550};
        int          keep_count [5] = '{0, 0, 0, 0, 0};
        int          full_count;
        int          samples_out;
        int          release_mark;
        int          release_end;
        logic [3:0]  release_keep;
        bit          watching;
        logic [27:0] sent [$];

        sync_percent = 100;
        pattern = 1;
        full_count = 0;
        samples_out = 0;
        release_mark = 0;
        watching = 1;

        // Line 0 samples at the report port against the tones sent
        fork
            while (watching) begin
                @(posedge clk_core);
                if (eq_valid && eq_ready) begin
                    for (int j = 0; j < 2; j++) begin
                        logic [47:0] slot;
                        slot = eq_data[j*48 +: 48];
                        if (eq_keep[j] && slot[46:44] == 3'd0 && slot[47]) begin
                            sent.push_back({slot[43:32], slot[23:16], slot[7:0]});
                        end
                    end
                end
                if (rpt_valid && rpt_ready && rpt_line == 3'd0) begin
                    int first;
                    first = samples_out;
                    for (int j = 0; j < 4; j++) begin
                        logic [27:0] sample;
                        sample = {rpt_tone[j*12 +: 12], rpt_data[j*16 +: 16]};
                        if (!rpt_keep[j]) begin
                            continue;
                        end
                        if (sent.size() == 0) begin
                            fail($sformatf("line 0 sample %h was never sent", sample));
                        end else if (sample != sent[0]) begin
                            fail($sformatf("line 0 sample %0d is %h, expected %h", samples_out, sample, sent[0]));
                        end
                        if (sent.size() != 0) begin
                            void'(sent.pop_front());
                        end
                        samples_out++;
                    end
                    keep_count[samples_out - first]++;
                    if (first < release_mark && samples_out >= release_mark) begin
                        release_keep = rpt_keep;
                        release_end = samples_out;
                    end
                end
            end
        join_none

        foreach (stop_cycles[round]) begin
            release_keep = 4'b0000;
            release_end = 0;
            fork
                // 64 tones, two in each beat
                for (int beat = 0; beat < 32; beat++) begin
                    beats_sent = 0;
                    beats_wanted = 1;
                    wait (beats_sent == 1);
                end
                begin
                    core_cycles(40);
                    @(negedge clk_core);
                    force rpt_ready = 1'b0;
                    core_cycles(stop_cycles[round]);
                    @(negedge clk_core);
                    release rpt_ready;
                    rpt_ready = 1'b1;
                    release_mark = samples_out + rpt_expect[0].size();
                end
            join

            // The line model can hold samples that no queue shows
            for (int wait_cycles = 0; sent.size() != 0 || !streams_empty(); wait_cycles++) begin
                core_cycles(1);
                if (wait_cycles > 20000) begin
                    fail("streams did not drain");
                    break;
                end
            end
            core_cycles(4);

            $display("FIGURE report_fill_stop%0d_keep %b", stop_cycles[round], release_keep);
            if (samples_out != 64 * (round + 1) || sent.size() != 0) begin
                fail($sformatf("stop of %0d cycles: %0d of %0d samples left the port, %0d still expected",
                               stop_cycles[round], samples_out, 64 * (round + 1), sent.size()));
            end
            if (release_end != release_mark) begin
                fail($sformatf("stop of %0d cycles: the beat with the last sample taken before the release ends after sample %0d, not %0d",
                               stop_cycles[round], release_end, release_mark));
            end
            if (release_keep != 4'b1111) begin
                fail($sformatf("stop of %0d cycles: the first beat packed after the release has rpt_keep %b",
                               stop_cycles[round], release_keep));
            end else begin
                full_count++;
            end
        end
        watching = 0;
        core_cycles(2);
        sync_percent = 50;
        pattern = 0;

        $display("FIGURE report_fill_beats_keep_0001 %0d", keep_count[1]);
        $display("FIGURE report_fill_beats_keep_0011 %0d", keep_count[2]);
        $display("FIGURE report_fill_beats_keep_0111 %0d", keep_count[3]);
        $display("FIGURE report_fill_beats_keep_1111 %0d", keep_count[4]);
        $display("FIGURE report_fill_full_after_release %0d", full_count);
    endtask

    task automatic test_axi();
        logic [31:0] value;
        logic [1:0] resp;
        logic [18:0] unmapped [8] = '{19'h4001C, 19'h400FC, 19'h40808, 19'h408FC, 19'h40900, 19'h41000, 19'h60000, 19'h7FFFC};

        // global registers
        expect_read(19'h40800, 32'h534C4301, OKAY);
        for (int k = 0; k < 8; k++) begin
            held[k] = k[0];
            busy[k] = k[1];
        end
        core_cycles(4);
        expect_read(19'h40804, 32'h0000CCAA, OKAY);
        expect_write(19'h40800, 32'h0, 4'hF, OKAY);
        expect_read(19'h40800, 32'h534C4301, OKAY);

        // unmapped addresses
        foreach (unmapped[i]) begin
            expect_read(unmapped[i], 32'h0, SLVERR);
            expect_write(unmapped[i], 32'hFFFFFFFF, 4'hF, SLVERR);
        end
        for (int k = 0; k < 8; k++) begin
            if (access_count[k] != 0) begin
                fail($sformatf("line %0d saw %0d accesses for global or unmapped addresses", k, access_count[k]));
            end
        end

        // line registers with byte strobes
        for (int k = 0; k < 8; k++) begin
            expect_read(reg_addr(k, 0), 32'h00004000, OKAY);
            expect_write(reg_addr(k, 0), 32'h11223344 + k, 4'b0101, OKAY);
            expect_read(reg_addr(k, 0), 32'h00224044 + (k & 'hFF), OKAY);
            expect_read(reg_addr(k, 4), 32'h00001214, OKAY);
            expect_read(reg_addr(k, 'h18), 32'h0, OKAY);
        end

        // tables, bits [1:0] of the address ignored
        for (int n = 0; n < 64; n++) begin
            int line;
            int tone;
            logic [31:0] data;
            line = $urandom_range(7);
            tone = $urandom_range(4095);
            data = $urandom;
            expect_write(gain_addr(line, tone) | 19'($urandom_range(3)), data, 4'hF, OKAY);
            expect_write(hist_addr(line, tone), ~data, 4'hF, OKAY);
            expect_write(gain_addr(line, tone), 32'hA5A5A5A5, 4'b1000, OKAY);
            expect_read(gain_addr(line, tone), {8'hA5, data[23:0]}, OKAY);
            expect_read(hist_addr(line, tone) | 19'd2, ~data, OKAY);
        end

        // a read and a write waiting together are taken in turn
        fork
            axi_write(gain_addr(3, 7), 32'h01020304, 4'hF, 0, resp);
            axi_read(gain_addr(3, 7), value, resp);
        join
        if (value != 32'h01020304) begin
            fail($sformatf("read beside a write after reset order gave %h", value));
        end
    endtask

    task automatic test_axi_turns();
        logic [31:0] value;
        logic [1:0] resp;
        // write first after reset
        fork
            axi_write(gain_addr(1, 9), 32'hCAFE0001, 4'hF, 0, resp);
            axi_read(gain_addr(1, 9), value, resp);
        join
        if (value != 32'hCAFE0001) begin
            fail($sformatf("read beside the first write gave %h", value));
        end
        // after a write, the read goes first
        expect_write(gain_addr(1, 9), 32'hCAFE0002, 4'hF, OKAY);
        fork
            axi_write(gain_addr(1, 9), 32'hCAFE0003, 4'hF, 0, resp);
            axi_read(gain_addr(1, 9), value, resp);
        join
        if (value != 32'hCAFE0002) begin
            fail($sformatf("read beside a write after a write gave %h", value));
        end
    endtask

    // Each reset alone at every offset from the start of a transaction
    task automatic test_reset();
        logic [31:0] value;
        logic [1:0] resp;
        int slverr_count;
        slverr_count = 0;
        for (int sweep = 0; sweep < 16; sweep++) begin
            bit core;
            bit write;
            bit shortest;
            bit [1:0] variant;
            {variant, core, write} = 4'(sweep);
            shortest = variant == 2'd1;
            for (int offset = 0; offset < 28; offset++) begin
                int line;
                int tone;
                int accesses;
                bit write_done;
                logic [31:0] data;
                write_done = 0;
                line = offset % 8;
                if (verbose) begin
                    $display("reset sweep core %0d write %0d variant %0d offset %0d at %0t", core, write, variant, offset, $time);
                end
                tone = $urandom_range(4095);
                data = $urandom;
                expect_write(gain_addr(line, tone), 32'h5A5A0000 | tone, 4'hF, OKAY);
                // either value of the acknowledge toggle
                if (offset % 4 >= 2) begin
                    expect_read(19'h40800, 32'h534C4301, OKAY);
                end
                accesses = access_count[line];
                fork
                    begin
                        if (write) begin
                            axi_write(gain_addr(line, tone), data, 4'hF, offset % 3, resp);
                        end else begin
                            axi_read(gain_addr(line, tone), value, resp);
                        end
                        if (resp == SLVERR) begin
                            slverr_count++;
                        end
                        if (core && resp == SLVERR && !write && value != 0) begin
                            fail("SLVERR read with data");
                        end
                        if (core && resp == OKAY && !write && value != (32'h5A5A0000 | tone)) begin
                            fail($sformatf("OKAY read across a core reset gave %h, offset %0d", value, offset));
                        end
                        write_done = write && resp == OKAY;
                        if (core && resp == NO_RESPONSE) begin
                            fail($sformatf("no response across a core reset, offset %0d", offset));
                        end
                    end
                    begin
                        core_cycles(offset);
                        if (!core) begin
                            abandon = 1;
                        end
                        if (variant >= 2'd2) begin
                            pulse_reset_lost_edge(core, variant - 2'd1);
                        end else begin
                            pulse_reset(core, shortest);
                        end
                    end
                join
                // A cfg reset also resets the master
                axi_awvalid = 1'b0;
                axi_wvalid = 1'b0;
                axi_arvalid = 1'b0;
                axi_bready = 1'b0;
                axi_rready = 1'b0;
                abandon = 0;
                core_cycles(40);
                if (access_count[line] - accesses > 1) begin
                    fail($sformatf("%0d table accesses for one transaction", access_count[line] - accesses));
                end

                // no stale data after the reset
                axi_read(gain_addr(line, tone), value, resp);
                if (resp != OKAY || (value != data && (write_done || value != (32'h5A5A0000 | tone)))) begin
                    fail($sformatf("read after reset gave %h resp %0d", value, resp));
                end
                expect_read(19'h40800, 32'h534C4301, OKAY);
            end
        end

        $display("FIGURE reset_sweep_slverr_responses %0d", slverr_count);
        if (slverr_count == 0) begin
            fail("no core reset hit an open transaction");
        end
        $display("FIGURE reset_core_last_axi_accept_edge %0d", last_accept_edge);

        // Core reset in mid-traffic, edges counted from rst_core_n falling
        for (int phase = 0; phase < 2; phase++) begin
            int logic_edge;
            int ready_edge;
            logic_edge = 0;
            ready_edge = 0;
            pattern = 0;
            beats_sent = 0;
            beats_wanted = 1000000;
            core_cycles(30);
            @(posedge clk_cfg);
            core_cycles(phase);
            fork
                pulse_reset(1);
            join_none
            for (int edge_count = 1; edge_count <= 9; edge_count++) begin
                @(posedge clk_core);
                #0.1;
                if (!eq_ready && ready_edge == 0) begin
                    ready_edge = edge_count;
                end
                if (!dut.core_rst_n && logic_edge == 0) begin
                    logic_edge = edge_count;
                end
            end
            $display("FIGURE reset_core_phase%0d_eq_ready_low_after_edge %0d", phase, ready_edge);
            $display("FIGURE reset_core_phase%0d_logic_reset_after_edge %0d", phase, logic_edge);
            if (ready_edge == 0 || logic_edge == 0 || ready_edge >= logic_edge) begin
                fail($sformatf("eq_ready low after edge %0d, core logic reset after edge %0d", ready_edge, logic_edge));
            end
            if (logic_edge > 4) begin
                fail($sformatf("core logic reset only after edge %0d", logic_edge));
            end

            // Tones and beats in flight are dropped by the reset
            beats_wanted = beats_sent;
            for (int k = 0; k < 8; k++) begin
                tone_expect[k].delete();
                dec_expect[k].delete();
                rpt_expect[k].delete();
                dec_offered[k].delete();
                dec_taken[k].delete();
                rpt_taken[k].delete();
            end
            for (int wait_cycles = 0; !streams_empty(); wait_cycles++) begin
                core_cycles(1);
                if (wait_cycles > 2000) begin
                    fail("streams did not drain after a core reset");
                    break;
                end
            end
        end

        // A slow access cut off by a cfg reset must not answer the next one
        done_delay_max = 30;
        for (int offset = 0; offset < 48; offset++) begin
            expect_write(gain_addr(2, 5), 32'h22220005, 4'hF, OKAY);
            expect_write(gain_addr(6, 9), 32'h66660009, 4'hF, OKAY);
            fork
                axi_read(gain_addr(2, 5), value, resp);
                begin
                    core_cycles(offset % 24);
                    abandon = 1;
                    pulse_reset(0, offset >= 24);
                end
            join
            axi_arvalid = 1'b0;
            axi_rready = 1'b0;
            abandon = 0;
            expect_read(gain_addr(6, 9), 32'h66660009, OKAY);
        end
        done_delay_max = 4;

        // A reset of either domain while idle raises no access and no response
        for (int idle = 0; idle < 8; idle++) begin
            int accesses;
            expect_write(gain_addr(0, 1), 32'h1, 4'hF, OKAY);
            if (idle % 4 >= 2) begin
                expect_read(19'h40800, 32'h534C4301, OKAY);
            end
            accesses = access_count[0];
            pulse_reset(idle[0], idle >= 4);
            core_cycles(60);
            if (access_count[0] != accesses) begin
                fail("table access after a reset with no transaction");
            end
            if (writes_open + reads_open != 0) begin
                fail("transaction open after an idle reset");
            end
        end

        // An access in the first cycle after each reset ends
        for (int core = 0; core < 3; core++) begin
            @(posedge clk_cfg);
            if (core != 1) rst_cfg_n <= 1'b0;
            if (core != 0) rst_core_n <= 1'b0;
            core_cycles(4);
            rst_cfg_n <= 1'b1;
            rst_core_n <= 1'b1;
            expect_read(gain_addr(0, 1), 32'h1, OKAY);
        end
    endtask

    task automatic test_scan();
        scan_mode <= 1'b1;
        scan_en <= 1'b1;
        rst_core_n <= 1'b0;
        rst_cfg_n <= 1'b0;
        repeat (50) begin
            scan_in <= 9'($urandom);
            core_cycles(2);
            if (scan_out != {1'b0, scan_in[7:0]}) begin
                fail($sformatf("scan_out %b for scan_in %b", scan_out, scan_in));
            end
            if (!dut.core_rst_n || !dut.cfg_rst_n) begin
                fail("synchronized reset active in scan mode");
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "ingress";
        end
        reset_both();
        case (test)
            "ingress": test_ingress();
            "merge": test_merge();
            "fill": test_report_fill();
            "axi": test_axi();
            "turns": test_axi_turns();
            "reset": test_reset();
            "scan": test_scan();
            default: fail($sformatf("no test %s", test));
        endcase
        core_cycles(20);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
