// =============================================================================
// ruston_slc.sv: Ruston-SLC top level
// =============================================================================

module ruston_slc (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,

    input  logic        eq_valid,
    output logic        eq_ready,
    input  logic [1:0]  eq_keep,
    input  logic [95:0] eq_data,

    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [1:0]  dec_keep,
    output logic [63:0] dec_data,

    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [3:0]  rpt_keep,
    output logic [2:0]  rpt_line,
    output logic [47:0] rpt_tone,
    output logic [63:0] rpt_data,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [18:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [18:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic       core_lead_rst_n;
    logic       core_rst_n;
    logic       cfg_rst_n;
    logic [7:0] line_rst_n;

    rst_sync u_core_rst_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_lead_rst_n)
    );

    rst_sync u_cfg_rst_sync (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_out_n (cfg_rst_n)
    );

    slc_rst_pipe u_rst_pipe (
        .clk        (clk_core),
        .scan_mode  (scan_mode),
        .lead_rst_n (core_lead_rst_n),
        .rst_n      (core_rst_n),
        .line_rst_n (line_rst_n)
    );

    // -------------------------------------------------------------------------
    // Port gates
    // -------------------------------------------------------------------------

    logic [1:0] core_open;
    logic       cfg_open;
    logic       eq_valid_open;
    logic       eq_ready_q;
    logic       dec_valid_q;
    logic       rpt_valid_q;
    logic       axi_awready_q;
    logic       axi_wready_q;
    logic       axi_bvalid_q;
    logic       axi_arready_q;
    logic       axi_rvalid_q;

    // A reset pulse of the minimum length can end before the synchronized
    // reset reaches the port registers. The gates hold every valid and ready
    // at 0 from the pulse's start until the logic behind them has been reset.
    rst_port_gate #(
        .PORTS (2)
    ) u_core_port_gate (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .open      (core_open)
    );

    rst_port_gate #(
        .PORTS (1)
    ) u_cfg_port_gate (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .rst_n     (cfg_rst_n),
        .scan_mode (scan_mode),
        .open      (cfg_open)
    );

    // Equalizer side on gate 0, output streams on gate 1. The ingress takes a
    // beat only when the port shows the handshake.
    assign eq_valid_open = eq_valid & core_open[0];
    assign eq_ready = eq_ready_q & core_open[0];
    assign dec_valid = dec_valid_q & core_open[1];
    assign rpt_valid = rpt_valid_q & core_open[1];

    assign axi_awready = axi_awready_q & cfg_open;
    assign axi_wready = axi_wready_q & cfg_open;
    assign axi_bvalid = axi_bvalid_q & cfg_open;
    assign axi_arready = axi_arready_q & cfg_open;
    assign axi_rvalid = axi_rvalid_q & cfg_open;

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    logic [7:0]   tone_valid;
    logic [359:0] tone_data;
    logic [7:0]   tone_credit;

    slc_ingress u_ingress (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .lead_rst_n  (core_lead_rst_n),
        .eq_valid    (eq_valid_open),
        .eq_ready    (eq_ready_q),
        .eq_keep     (eq_keep),
        .eq_data     (eq_data),
        .tone_valid  (tone_valid),
        .tone_data   (tone_data),
        .tone_credit (tone_credit)
    );

    // -------------------------------------------------------------------------
    // Register path
    // -------------------------------------------------------------------------

    logic         req_toggle;
    logic         req_write;
    logic [1:0]   req_space;
    logic [2:0]   req_line;
    logic [11:0]  req_index;
    logic [31:0]  req_wdata;
    logic [3:0]   req_wstrb;
    logic         ack_toggle;
    logic [31:0]  ack_rdata;
    logic [7:0]   acc_valid;
    logic         acc_write;
    logic [1:0]   acc_space;
    logic [11:0]  acc_index;
    logic [31:0]  acc_wdata;
    logic [3:0]   acc_wstrb;
    logic [7:0]   acc_done;
    logic [255:0] acc_rdata;
    logic [7:0]   held_update;
    logic [7:0]   line_busy;

    slc_axi_slave u_axi_slave (
        .clk             (clk_cfg),
        .rst_n           (cfg_rst_n),
        .core_lead_rst_n (core_lead_rst_n),
        .core_rst_n      (core_rst_n),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready_q),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready_q),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid_q),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready_q),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid_q),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .req_toggle      (req_toggle),
        .req_write       (req_write),
        .req_space       (req_space),
        .req_line        (req_line),
        .req_index       (req_index),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .ack_toggle      (ack_toggle),
        .ack_rdata       (ack_rdata)
    );

    slc_reg_core u_reg_core (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .req_space   (req_space),
        .req_line    (req_line),
        .req_index   (req_index),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .ack_toggle  (ack_toggle),
        .ack_rdata   (ack_rdata),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done),
        .acc_rdata   (acc_rdata),
        .held_update (held_update),
        .busy        (line_busy)
    );

    // -------------------------------------------------------------------------
    // Line partitions
    // -------------------------------------------------------------------------

    logic [7:0]   line_dec_valid;
    logic [7:0]   line_dec_ready;
    logic [231:0] line_dec_word;
    logic [7:0]   line_rpt_valid;
    logic [7:0]   line_rpt_ready;
    logic [223:0] line_rpt_sample;
    logic [31:0]  line_scan_out;

    // Chain k runs through the four chains of line k. Chain 8 and the top's
    // own flops are stitched in the layout.
    slc_line u_line0 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[0*4 +: 3], scan_in[0]}),
        .scan_out    (line_scan_out[0*4 +: 4]),
        .tone_valid  (tone_valid[0]),
        .tone_data   (tone_data[0*45 +: 45]),
        .tone_credit (tone_credit[0]),
        .dec_valid   (line_dec_valid[0]),
        .dec_ready   (line_dec_ready[0]),
        .dec_word    (line_dec_word[0*29 +: 29]),
        .rpt_valid   (line_rpt_valid[0]),
        .rpt_ready   (line_rpt_ready[0]),
        .rpt_sample  (line_rpt_sample[0*28 +: 28]),
        .acc_valid   (acc_valid[0]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[0]),
        .acc_rdata   (acc_rdata[0*32 +: 32]),
        .held_update (held_update[0]),
        .busy        (line_busy[0])
    );

    slc_line u_line1 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[1*4 +: 3], scan_in[1]}),
        .scan_out    (line_scan_out[1*4 +: 4]),
        .tone_valid  (tone_valid[1]),
        .tone_data   (tone_data[1*45 +: 45]),
        .tone_credit (tone_credit[1]),
        .dec_valid   (line_dec_valid[1]),
        .dec_ready   (line_dec_ready[1]),
        .dec_word    (line_dec_word[1*29 +: 29]),
        .rpt_valid   (line_rpt_valid[1]),
        .rpt_ready   (line_rpt_ready[1]),
        .rpt_sample  (line_rpt_sample[1*28 +: 28]),
        .acc_valid   (acc_valid[1]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[1]),
        .acc_rdata   (acc_rdata[1*32 +: 32]),
        .held_update (held_update[1]),
        .busy        (line_busy[1])
    );

    slc_line u_line2 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[2*4 +: 3], scan_in[2]}),
        .scan_out    (line_scan_out[2*4 +: 4]),
        .tone_valid  (tone_valid[2]),
        .tone_data   (tone_data[2*45 +: 45]),
        .tone_credit (tone_credit[2]),
        .dec_valid   (line_dec_valid[2]),
        .dec_ready   (line_dec_ready[2]),
        .dec_word    (line_dec_word[2*29 +: 29]),
        .rpt_valid   (line_rpt_valid[2]),
        .rpt_ready   (line_rpt_ready[2]),
        .rpt_sample  (line_rpt_sample[2*28 +: 28]),
        .acc_valid   (acc_valid[2]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[2]),
        .acc_rdata   (acc_rdata[2*32 +: 32]),
        .held_update (held_update[2]),
        .busy        (line_busy[2])
    );

    slc_line u_line3 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[3*4 +: 3], scan_in[3]}),
        .scan_out    (line_scan_out[3*4 +: 4]),
        .tone_valid  (tone_valid[3]),
        .tone_data   (tone_data[3*45 +: 45]),
        .tone_credit (tone_credit[3]),
        .dec_valid   (line_dec_valid[3]),
        .dec_ready   (line_dec_ready[3]),
        .dec_word    (line_dec_word[3*29 +: 29]),
        .rpt_valid   (line_rpt_valid[3]),
        .rpt_ready   (line_rpt_ready[3]),
        .rpt_sample  (line_rpt_sample[3*28 +: 28]),
        .acc_valid   (acc_valid[3]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[3]),
        .acc_rdata   (acc_rdata[3*32 +: 32]),
        .held_update (held_update[3]),
        .busy        (line_busy[3])
    );

    slc_line u_line4 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[4]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[4*4 +: 3], scan_in[4]}),
        .scan_out    (line_scan_out[4*4 +: 4]),
        .tone_valid  (tone_valid[4]),
        .tone_data   (tone_data[4*45 +: 45]),
        .tone_credit (tone_credit[4]),
        .dec_valid   (line_dec_valid[4]),
        .dec_ready   (line_dec_ready[4]),
        .dec_word    (line_dec_word[4*29 +: 29]),
        .rpt_valid   (line_rpt_valid[4]),
        .rpt_ready   (line_rpt_ready[4]),
        .rpt_sample  (line_rpt_sample[4*28 +: 28]),
        .acc_valid   (acc_valid[4]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[4]),
        .acc_rdata   (acc_rdata[4*32 +: 32]),
        .held_update (held_update[4]),
        .busy        (line_busy[4])
    );

    slc_line u_line5 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[5]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[5*4 +: 3], scan_in[5]}),
        .scan_out    (line_scan_out[5*4 +: 4]),
        .tone_valid  (tone_valid[5]),
        .tone_data   (tone_data[5*45 +: 45]),
        .tone_credit (tone_credit[5]),
        .dec_valid   (line_dec_valid[5]),
        .dec_ready   (line_dec_ready[5]),
        .dec_word    (line_dec_word[5*29 +: 29]),
        .rpt_valid   (line_rpt_valid[5]),
        .rpt_ready   (line_rpt_ready[5]),
        .rpt_sample  (line_rpt_sample[5*28 +: 28]),
        .acc_valid   (acc_valid[5]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[5]),
        .acc_rdata   (acc_rdata[5*32 +: 32]),
        .held_update (held_update[5]),
        .busy        (line_busy[5])
    );

    slc_line u_line6 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[6]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[6*4 +: 3], scan_in[6]}),
        .scan_out    (line_scan_out[6*4 +: 4]),
        .tone_valid  (tone_valid[6]),
        .tone_data   (tone_data[6*45 +: 45]),
        .tone_credit (tone_credit[6]),
        .dec_valid   (line_dec_valid[6]),
        .dec_ready   (line_dec_ready[6]),
        .dec_word    (line_dec_word[6*29 +: 29]),
        .rpt_valid   (line_rpt_valid[6]),
        .rpt_ready   (line_rpt_ready[6]),
        .rpt_sample  (line_rpt_sample[6*28 +: 28]),
        .acc_valid   (acc_valid[6]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[6]),
        .acc_rdata   (acc_rdata[6*32 +: 32]),
        .held_update (held_update[6]),
        .busy        (line_busy[6])
    );

    slc_line u_line7 (
        .clk_core    (clk_core),
        .rst_n       (line_rst_n[7]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     ({line_scan_out[7*4 +: 3], scan_in[7]}),
        .scan_out    (line_scan_out[7*4 +: 4]),
        .tone_valid  (tone_valid[7]),
        .tone_data   (tone_data[7*45 +: 45]),
        .tone_credit (tone_credit[7]),
        .dec_valid   (line_dec_valid[7]),
        .dec_ready   (line_dec_ready[7]),
        .dec_word    (line_dec_word[7*29 +: 29]),
        .rpt_valid   (line_rpt_valid[7]),
        .rpt_ready   (line_rpt_ready[7]),
        .rpt_sample  (line_rpt_sample[7*28 +: 28]),
        .acc_valid   (acc_valid[7]),
        .acc_write   (acc_write),
        .acc_space   (acc_space),
        .acc_index   (acc_index),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_done    (acc_done[7]),
        .acc_rdata   (acc_rdata[7*32 +: 32]),
        .held_update (held_update[7]),
        .busy        (line_busy[7])
    );

    assign scan_out[0] = line_scan_out[3];
    assign scan_out[1] = line_scan_out[7];
    assign scan_out[2] = line_scan_out[11];
    assign scan_out[3] = line_scan_out[15];
    assign scan_out[4] = line_scan_out[19];
    assign scan_out[5] = line_scan_out[23];
    assign scan_out[6] = line_scan_out[27];
    assign scan_out[7] = line_scan_out[31];
    assign scan_out[8] = 1'b0;

    // -------------------------------------------------------------------------
    // Output merges
    // -------------------------------------------------------------------------

    slc_dec_merge u_dec_merge (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .line_valid (line_dec_valid),
        .line_ready (line_dec_ready),
        .line_word  (line_dec_word),
        .dec_valid  (dec_valid_q),
        .dec_ready  (dec_ready),
        .dec_keep   (dec_keep),
        .dec_data   (dec_data)
    );

    slc_rpt_merge u_rpt_merge (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .line_valid  (line_rpt_valid),
        .line_ready  (line_rpt_ready),
        .line_sample (line_rpt_sample),
        .rpt_valid   (rpt_valid_q),
        .rpt_ready   (rpt_ready),
        .rpt_keep    (rpt_keep),
        .rpt_line    (rpt_line),
        .rpt_tone    (rpt_tone),
        .rpt_data    (rpt_data)
    );

endmodule
