// ===========================================================================
// reset_x_tb.sv: control outputs known after reset, from X
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;

  logic        eq_valid = 1'b0;
  logic        eq_ready;
  logic [1:0]  eq_keep = '0;
  logic [95:0] eq_data = '0;
  logic        dec_valid;
  logic [1:0]  dec_keep;
  logic [63:0] dec_data;
  logic        rpt_valid;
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
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [18:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [8:0]  scan_out;

  // Clocks
  // clk_cfg rises on every second clk_core edge, as the two clocks come from
  // one source.
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.5;
    forever begin
      clk_cfg = 1'b1;
      #1;
      clk_cfg = 1'b0;
      #1;
    end
  end

  ruston_slc dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_keep     (eq_keep),
    .eq_data     (eq_data),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b1),
    .dec_keep    (dec_keep),
    .dec_data    (dec_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .rpt_keep    (rpt_keep),
    .rpt_line    (rpt_line),
    .rpt_tone    (rpt_tone),
    .rpt_data    (rpt_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'h000),
    .scan_out    (scan_out)
  );

  // Control outputs
  // Each partition's own control outputs are watched at its pins, so an
  // unknown inside a line shows even where the merge would hide it.
  `define LINE_CONTROLS(k) \
    dut.u_line``k.tone_credit, dut.u_line``k.dec_valid, dut.u_line``k.rpt_valid, \
    dut.u_line``k.acc_done, dut.u_line``k.held_update, dut.u_line``k.busy

  localparam int TOP_CONTROLS = 14;
  localparam int CONTROLS     = TOP_CONTROLS + 8 * 6;
  logic [CONTROLS-1:0] controls;
  assign controls = {
    eq_ready, dec_valid, dec_keep, rpt_valid, rpt_keep,
    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    `LINE_CONTROLS(0), `LINE_CONTROLS(1), `LINE_CONTROLS(2), `LINE_CONTROLS(3),
    `LINE_CONTROLS(4), `LINE_CONTROLS(5), `LINE_CONTROLS(6), `LINE_CONTROLS(7)
  };

  string control_names [CONTROLS];
  initial begin
    automatic string top_names [TOP_CONTROLS] = '{
      "eq_ready", "dec_valid", "dec_keep[1]", "dec_keep[0]", "rpt_valid",
      "rpt_keep[3]", "rpt_keep[2]", "rpt_keep[1]", "rpt_keep[0]",
      "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
    automatic string line_names [6] = '{"tone_credit", "dec_valid", "rpt_valid", "acc_done", "held_update", "busy"};
    for (int index = 0; index < TOP_CONTROLS; index++)
      control_names[CONTROLS - 1 - index] = top_names[index];
    for (int line = 0; line < 8; line++)
      for (int index = 0; index < 6; index++)
        control_names[CONTROLS - 1 - TOP_CONTROLS - 6 * line - index] = $sformatf("u_line%0d.%s", line, line_names[index]);
  end

  // Watch
  // Every clk_core cycle from the end of reset, each control output must be
  // 0 or 1, and a response code must be known while its valid is 1.
  logic watching = 1'b0;
  int   unknown_cycles = 0;
  int   first_reported [CONTROLS];
  int   decisions = 0;
  int   reports = 0;
  int   responses = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      decisions += (dec_valid === 1'b1);
      reports += (rpt_valid === 1'b1);
      responses += (axi_bvalid === 1'b1 && clk_cfg === 1'b1) + (axi_rvalid === 1'b1 && clk_cfg === 1'b1);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles++;
          if (first_reported[index] == 0) begin
            first_reported[index] = 1;
            $display("RESETX FAIL %s is unknown at %0d ns", control_names[index], $time);
          end
        end
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        unknown_cycles++;
        $display("RESETX FAIL axi_bresp is unknown with axi_bvalid at %0d ns", $time);
      end
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) begin
        unknown_cycles++;
        $display("RESETX FAIL axi_rresp is unknown with axi_rvalid at %0d ns", $time);
      end
    end
  end

  // AXI4-Lite accesses
  task automatic axi_write(input logic [18:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    while ((axi_awvalid || axi_wvalid) && waited < 200) begin
      @(posedge clk_cfg);
      if (axi_awready === 1'b1)
        axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1)
        axi_wvalid <= 1'b0;
      waited++;
      @(negedge clk_cfg);
    end
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= 200)
      $display("RESETX FAIL no write response for 0x%05h", address);
    @(negedge clk_cfg);
  endtask

  task automatic axi_read(input logic [18:0] address);
    int waited = 0;
    @(negedge clk_cfg);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    while (axi_arvalid && waited < 200) begin
      @(posedge clk_cfg);
      if (axi_arready === 1'b1)
        axi_arvalid <= 1'b0;
      waited++;
      @(negedge clk_cfg);
    end
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= 200)
      $display("RESETX FAIL no read response for 0x%05h", address);
    @(negedge clk_cfg);
  endtask

  // Equalizer beats
  // Both slots of each beat carry a sync tone, one for line 0 and one for
  // line 1, so decisions and reports both leave.
  task automatic send_beats(input int count);
    int sent = 0;
    int waited = 0;
    while (sent < count && waited < 1000) begin
      @(negedge clk_core);
      if (eq_valid && eq_ready === 1'b1)
        sent++;
      if (sent < count) begin
        eq_valid = 1'b1;
        eq_keep  = 2'b11;
        eq_data  = {1'b1, 3'd1, 12'(sent), 16'h0400, 16'hfc00,
                    1'b1, 3'd0, 12'(sent), 16'hfc00, 16'h0400};
      end else begin
        eq_valid = 1'b0;
        eq_keep  = 2'b00;
      end
      waited++;
    end
    if (sent < count)
      $display("RESETX FAIL only %0d of %0d equalizer beats taken", sent, count);
    eq_valid = 1'b0;
  endtask

  initial begin
    int failures;
    time start;

    // Both resets at their minimum lengths, from an unknown start
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;

    // The synchronizers, the reset pipeline and the partition register take
    // a few cycles before the logic leaves reset.
    repeat (10) @(negedge clk_core);
    watching = 1'b1;
    start = $time;
    repeat (50) @(negedge clk_core);

    // Traffic on every interface
    for (int tone = 0; tone < 8; tone++) begin
      axi_write(19'h00000 + 19'(tone * 4), 32'h4000_1000);
      axi_write(19'h04000 + 19'(tone * 4), 32'h4000_1000);
    end
    send_beats(8);
    repeat (100) @(negedge clk_core);
    axi_read(19'h00004);
    axi_read(19'h20004);
    axi_read(19'h40800);
    axi_read(19'h7fffc);
    repeat (50) @(negedge clk_core);

    failures = unknown_cycles;
    if (failures == 0)
      $display("RESETX PASS %0d control outputs known for %0d ns after reset, with %0d decision beats, %0d report beats and %0d AXI responses",
               CONTROLS, $time - start, decisions, reports, responses);
    else
      $display("RESETX FAIL %0d unknown control values after reset", failures);
    $finish;
  end

endmodule
