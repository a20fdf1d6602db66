// ===========================================================================
// slc_line_smoke_tb.sv: partition smoke test of slc_line
// ===========================================================================

`timescale 1ns / 1ps

module slc_line_smoke_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        tone_valid = 1'b0;
  logic [44:0] tone_data = '0;
  logic        tone_credit;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [28:0] dec_word;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [27:0] rpt_sample;
  logic        acc_valid = 1'b0;
  logic        acc_write = 1'b0;
  logic [1:0]  acc_space = '0;
  logic [11:0] acc_index = '0;
  logic [31:0] acc_wdata = '0;
  logic [3:0]  acc_wstrb = '0;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        held_update;
  logic        busy;
  logic [3:0]  scan_out;

  localparam logic [1:0] GAIN     = 2'd0;
  localparam logic [1:0] HISTORY  = 2'd1;
  localparam logic [1:0] REGISTER = 2'd2;

  always #0.5 clk_core = ~clk_core;

  slc_line dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .tone_credit (tone_credit),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_word    (dec_word),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_sample  (rpt_sample),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_space   (acc_space),
    .acc_index   (acc_index),
    .acc_wdata   (acc_wdata),
    .acc_wstrb   (acc_wstrb),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .held_update (held_update),
    .busy        (busy)
  );

  // -------------------------------------------------------------------------
  // Cycle count, credits and collected outputs
  // -------------------------------------------------------------------------

  int          cycle = 0;
  int          credits = 4;
  int          errors = 0;
  int          credit_cycles[$];
  logic [28:0] decisions[$];
  logic [27:0] reports[$];
  int          start_cycles[$];
  int          write_cycles[$];
  int          access_cycles;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (tone_credit)
      credit_cycles.push_back(cycle);
    if (dec_valid && dec_ready)
      decisions.push_back(dec_word);
    if (rpt_valid && rpt_ready)
      reports.push_back(rpt_sample);
    if (rst_n && dut.start)
      start_cycles.push_back(cycle);
    if (rst_n && dut.gain_write != 8'd0 && !dut.gain_access)
      write_cycles.push_back(cycle);
  end

  // -------------------------------------------------------------------------
  // Tone driver
  // -------------------------------------------------------------------------

  typedef struct {
    logic        sync;
    logic [11:0] tone;
    logic [15:0] x_i;
    logic [15:0] x_q;
    int          not_before;
  } tone_item_t;

  tone_item_t tone_queue[$];

  always @(negedge clk_core) begin
    if (tone_credit)
      credits = credits + 1;
    tone_valid <= 1'b0;
    if (tone_queue.size() > 0 && credits > 0 && cycle >= tone_queue[0].not_before) begin
      tone_item_t item;
      item = tone_queue.pop_front();
      tone_valid <= 1'b1;
      tone_data  <= {item.sync, item.tone, item.x_q, item.x_i};
      credits = credits - 1;
    end
  end

  task automatic send_tone(
    input logic sync,
    input int tone,
    input int x_i,
    input int x_q,
    input int not_before
  );
    tone_item_t item;
    item.sync       = sync;
    item.tone       = 12'(tone);
    item.x_i        = 16'(x_i);
    item.x_q        = 16'(x_q);
    item.not_before = not_before;
    tone_queue.push_back(item);
  endtask

  task automatic drain();
    int quiet = 0;
    while (quiet < 8) begin
      @(posedge clk_core);
      if (tone_queue.size() == 0 && !tone_valid && !busy && !dec_valid && !rpt_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Access bus
  // -------------------------------------------------------------------------

  task automatic access(
    input logic write,
    input logic [1:0] space,
    input int index,
    input logic [31:0] wdata,
    input logic [3:0] wstrb,
    output logic [31:0] rdata
  );
    @(negedge clk_core);
    acc_valid <= 1'b1;
    acc_write <= write;
    acc_space <= space;
    acc_index <= 12'(index);
    acc_wdata <= wdata;
    acc_wstrb <= wstrb;
    access_cycles = 0;
    @(negedge clk_core);
    acc_valid <= 1'b0;
    while (!acc_done) begin
      @(negedge clk_core);
      access_cycles++;
    end
    rdata = acc_rdata;
  endtask

  task automatic write_word(
    input logic [1:0] space,
    input int index,
    input logic [31:0] wdata,
    input logic [3:0] wstrb = 4'hf
  );
    logic [31:0] unused;
    access(1'b1, space, index, wdata, wstrb, unused);
  endtask

  task automatic expect_word(
    input string name,
    input logic [1:0] space,
    input int index,
    input logic [31:0] expected,
    input logic check = 1'b1
  );
    logic [31:0] rdata;
    access(1'b0, space, index, '0, '0, rdata);
    if (check && rdata !== expected) begin
      $display("ERROR %s: read %08h, expected %08h", name, rdata, expected);
      errors++;
    end
  endtask

  task automatic expect_value(input string name, input int actual, input int expected);
    if (actual != expected) begin
      $display("ERROR %s: %0d, expected %0d", name, actual, expected);
      errors++;
    end
  endtask

  function automatic logic [28:0] decision_word(
    input int loading,
    input logic sync,
    input int tone,
    input int decision
  );
    return {4'(loading), sync, 12'(tone), 12'(decision)};
  endfunction

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  initial begin
    #20us;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  // -------------------------------------------------------------------------
  // Test sequence
  // -------------------------------------------------------------------------

  initial begin
    int base;
    int first;
    int last;

    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk_core);

    // Reset values
    expect_word("CORR reset", REGISTER, 0, 32'h0000_4000);
    $display("FIGURE register_access_cycles %0d", access_cycles + 1);
    expect_word("STEP reset", REGISTER, 1, 32'h0000_1214);
    expect_word("RSHIFT reset", REGISTER, 3, 32'h0000_0004);

    // Table map and byte strobes
    write_word(GAIN, 2148, 32'h5566_7788);
    $display("FIGURE table_write_cycles %0d", access_cycles + 1);
    write_word(GAIN, 100, 32'h1122_3344);
    write_word(GAIN, 100, 32'hAABB_CCDD, 4'b0101);
    expect_word("gain strobes", GAIN, 100, 32'h11BB_33DD);
    expect_word("gain other half", GAIN, 2148, 32'h5566_7788);
    $display("FIGURE table_read_cycles %0d", access_cycles + 1);
    write_word(HISTORY, 200, 32'h0000_1234);
    write_word(HISTORY, 1224, 32'h0000_BEEF);
    write_word(HISTORY, 200, 32'hFFFF_00AB, 4'b0001);
    expect_word("history strobes", HISTORY, 200, 32'h0000_12AB);
    expect_word("history other quarter", HISTORY, 1224, 32'h0000_BEEF);

    // One data tone: 4-QAM, g = 1.0, c = 1.0
    write_word(GAIN, 5, 32'h2000_1000);
    write_word(GAIN, 6, 32'h0000_1000);
    send_tone(1'b0, 5, 5000, -3000, 0);
    drain();
    expect_value("decisions after tone 5", decisions.size(), 1);
    if (decisions.size() == 1 && decisions[0] !== decision_word(2, 1'b0, 5, 12'h040)) begin
      $display("ERROR tone 5 decision word %08h", decisions[0]);
      errors++;
    end
    expect_word("tone 5 gain", GAIN, 5, 32'h2FFC_101E);
    expect_word("ESAT", REGISTER, 6, 32'd1);
    expect_word("TONES", REGISTER, 4, 32'd1);
    expect_value("held update after tone 5", held_update, 1);
    expect_word("CORR with update held", REGISTER, 0, 32'h0000_4000);

    // A loading-0 tone applies the held update and changes nothing itself
    send_tone(1'b0, 6, 0, 0, 0);
    drain();
    if (decisions.size() == 2 && decisions[1] !== decision_word(0, 1'b0, 6, 0)) begin
      $display("ERROR tone 6 decision word %08h", decisions[1]);
      errors++;
    end
    expect_word("CORR after tone 6", REGISTER, 0, 32'hFFC1_4078);
    expect_word("tone 6 gain", GAIN, 6, 32'h0000_1000);

    // Spacing 9 on gain banks 5 and 6
    write_word(GAIN, 5, 32'h2000_1000);
    write_word(GAIN, 14, 32'h2000_1000);
    base = cycle + 4;
    first = start_cycles.size();
    send_tone(1'b0, 5, 5000, -3000, base);
    send_tone(1'b0, 14, 0, 0, base + 9);
    drain();
    expect_value("spacing 9 on two banks", start_cycles[first + 1] - start_cycles[first], 10);
    expect_word("two banks first gain", GAIN, 5, 32'h2FFC_101E);
    expect_word("two banks second gain", GAIN, 14, 32'h2000_1000);

    // Spacing 9 on gain bank 5
    write_word(REGISTER, 0, 32'h0000_4000);
    write_word(GAIN, 5, 32'h2000_1000);
    write_word(GAIN, 13, 32'h2000_1000);
    base = cycle + 4;
    first = start_cycles.size();
    send_tone(1'b0, 5, 5000, -3000, base);
    send_tone(1'b0, 13, -6000, 7000, base + 9);
    drain();
    expect_value("spacing 9 delayed by one", start_cycles[first + 1] - start_cycles[first], 10);
    expect_word("spacing 9 first gain", GAIN, 5, 32'h2FFC_101E);
    expect_word("spacing 9 second gain", GAIN, 13, 32'h2002_1015);

    // One gain row three times at full rate: tone 5 twice, then tone 2053
    write_word(REGISTER, 0, 32'h0000_4000);
    write_word(GAIN, 5, 32'h2000_1000);
    write_word(GAIN, 2053, 32'h2000_1000);
    first = start_cycles.size();
    send_tone(1'b0, 5, 5000, -3000, 0);
    send_tone(1'b0, 5, 5000, -3000, 0);
    send_tone(1'b0, 2053, 0, 0, 0);
    drain();
    expect_value("same tone waits for its write-back", start_cycles[first + 1] - start_cycles[first], 10);
    expect_value("same row waits for its write-back", start_cycles[first + 2] - start_cycles[first + 1], 10);
    expect_word("tone 5 after two updates", GAIN, 5, 32'h2FF8_503C);
    expect_word("tone 2053 unchanged", GAIN, 2053, 32'h2000_1000);

    // Spacing 4 then 5 on gain bank 5
    write_word(GAIN, 21, 32'h3000_0FF1);
    write_word(GAIN, 29, 32'h4000_0FF2);
    write_word(GAIN, 37, 32'h5000_0FF3);
    write_word(GAIN, 2069, 32'h6000_0FF4);
    base = cycle + 4;
    first = start_cycles.size();
    send_tone(1'b0, 21, 0, 0, base);
    send_tone(1'b0, 29, 0, 0, base + 4);
    send_tone(1'b0, 37, 0, 0, base + 9);
    drain();
    expect_value("spacing 4", start_cycles[first + 1] - start_cycles[first], 4);
    expect_value("spacing 5 delayed by one", start_cycles[first + 2] - start_cycles[first + 1], 6);
    expect_word("bank 5 tone 21", GAIN, 21, 32'h3000_0FF1);
    expect_word("bank 5 tone 29", GAIN, 29, 32'h4000_0FF2);
    expect_word("bank 5 tone 37", GAIN, 37, 32'h5000_0FF3);
    expect_word("bank 5 other half", GAIN, 2069, 32'h6000_0FF4);

    // Sync tones: pilot, report samples and history rows
    write_word(REGISTER, 0, 32'h0000_4000);
    write_word(REGISTER, 3, 32'h0000_0007);
    write_word(GAIN, 9, 32'h2000_1000);
    write_word(GAIN, 10, 32'h2000_1000);
    write_word(HISTORY, 1033, 32'h0000_7777);
    reports.delete();
    decisions.delete();
    send_tone(1'b1, 9, 0, 0, 0);
    send_tone(1'b1, 10, 1000, 2000, 0);
    drain();
    expect_value("sync reports", reports.size(), 2);
    if (reports.size() == 2) begin
      if (reports[0] !== {12'd9, 8'hC0, 8'h40}) begin
        $display("ERROR tone 9 report %07h", reports[0]);
        errors++;
      end
      if (reports[1] !== {12'd10, 8'h50, 8'hC8}) begin
        $display("ERROR tone 10 report %07h", reports[1]);
        errors++;
      end
    end
    if (decisions.size() == 2 && decisions[1] !== decision_word(2, 1'b1, 10, 12'h041)) begin
      $display("ERROR tone 10 decision word %08h", decisions[1]);
      errors++;
    end
    expect_word("tone 9 history", HISTORY, 9, 32'h0000_C040);
    expect_word("tone 10 history", HISTORY, 10, 32'h0000_50C8);
    expect_word("history row neighbour", HISTORY, 1033, 32'h0000_7777);
    expect_word("SYNCS", REGISTER, 5, 32'd2);

    // Full rate with sync tones and accesses
    for (int tone = 1000; tone < 1096; tone++)
      write_word(GAIN, tone, 32'h4000_1000);
    reports.delete();
    decisions.delete();
    first = start_cycles.size();
    for (int k = 0; k < 64; k++)
      send_tone(k >= 32, 1000 + k, 1200 * (k % 7) - 3000, 900 * (k % 5) - 1800, 0);
    repeat (60) @(posedge clk_core);
    expect_word("gain read in traffic", GAIN, 100, 32'h11BB_33DD);
    write_word(GAIN, 3000, 32'h1234_5678);
    expect_word("table write in traffic", GAIN, 3000, 32'h1234_5678);
    write_word(HISTORY, 3001, 32'h0000_A5A5);
    expect_word("history write in traffic", HISTORY, 3001, 32'h0000_A5A5);
    expect_word("TONES in traffic", REGISTER, 4, 32'd0, 1'b0);
    drain();
    last = start_cycles.size() - 1;
    expect_value("full-rate decisions", decisions.size(), 64);
    expect_value("full-rate reports", reports.size(), 32);
    $display("FIGURE stream_tones %0d", last - first + 1);
    $display("FIGURE stream_cycles %0d", start_cycles[last] - start_cycles[first]);
    $display("FIGURE tone_interval_millicycles %0d", 1000 * (start_cycles[last] - start_cycles[first]) / (last - first));
    $display("FIGURE p0_to_gain_write_cycles %0d", write_cycles[0] - start_cycles[0]);
    for (int k = 0; k < decisions.size(); k++) begin
      if (decisions[k][23:12] != 12'(1000 + k)) begin
        $display("ERROR decision %0d carries tone %0d", k, decisions[k][23:12]);
        errors++;
      end
    end

    // Decision and report stalls in full-rate traffic
    reports.delete();
    decisions.delete();
    for (int k = 0; k < 32; k++)
      send_tone(k % 2 == 1, 1064 + k, 700 * k - 9000, 5000 - 300 * k, 0);
    repeat (20) @(negedge clk_core);
    dec_ready <= 1'b0;
    repeat (30) @(negedge clk_core);
    dec_ready <= 1'b1;
    rpt_ready <= 1'b0;
    repeat (25) @(negedge clk_core);
    rpt_ready <= 1'b1;
    drain();
    expect_value("stalled decisions", decisions.size(), 32);
    expect_value("stalled reports", reports.size(), 16);
    for (int k = 0; k < decisions.size(); k++) begin
      if (decisions[k][23:12] != 12'(1064 + k)) begin
        $display("ERROR stalled decision %0d carries tone %0d", k, decisions[k][23:12]);
        errors++;
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
