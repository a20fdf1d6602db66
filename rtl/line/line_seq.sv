// ===========================================================================
// line_seq.sv: tone sequencer, macro control and line registers
// ===========================================================================

module line_seq (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               head_valid,
  input  logic [44:0]        head_data,
  output logic               start,
  input  logic               decision_room,
  input  logic               report_room,
  output logic [10:1]        valid,
  output logic signed [15:0] x_i,
  output logic signed [15:0] x_q,
  output logic [11:0]        tone_p0,
  output logic [11:0]        tone_p4,
  output logic [11:0]        tone_p8,
  output logic               sync_p4,
  input  logic [3:0]         loading_p2,
  output logic [3:0]         loading_p6,
  output logic               update_p7,
  input  logic               q_clip,
  output logic [7:0]         gain_read,
  output logic [7:0]         gain_write,
  output logic [7:0]         gain_row,
  output logic               gain_access,
  output logic               gain_capture,
  input  logic [31:0]        gain_word,
  output logic [3:0]         hist_read,
  output logic [3:0]         hist_write,
  output logic [7:0]         hist_row,
  output logic               hist_access,
  output logic               hist_capture,
  input  logic [15:0]        hist_word,
  input  logic signed [15:0] c_i,
  input  logic signed [15:0] c_q,
  output logic               corr_write,
  output logic [4:0]         step_gain,
  output logic [4:0]         step_corr,
  output logic [1:0]         probe,
  output logic [3:0]         rshift,
  input  logic               acc_valid,
  input  logic               acc_write,
  input  logic [1:0]         acc_space,
  input  logic [11:0]        acc_index,
  input  logic [31:0]        acc_wdata,
  input  logic [3:0]         acc_wstrb,
  output logic [11:0]        access_index,
  output logic [31:0]        access_wdata,
  output logic [3:0]         access_wstrb,
  output logic               acc_done,
  output logic [31:0]        acc_rdata,
  output logic               busy
);

  typedef enum logic [1:0] {
    READY,
    GAP1,
    GAP2,
    GAP3
  } slot_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_REGISTER,
    ACCESS_READ,
    ACCESS_READ_EDGE,
    ACCESS_CAPTURE,
    ACCESS_REPLY,
    ACCESS_WRITE,
    ACCESS_WRITE_EDGE
  } access_state_t;

  localparam logic [1:0] SPACE_GAIN     = 2'd0;
  localparam logic [1:0] SPACE_HISTORY  = 2'd1;
  localparam logic [1:0] SPACE_REGISTER = 2'd2;

  localparam logic [2:0] OFFSET_CORR   = 3'd0;
  localparam logic [2:0] OFFSET_STEP   = 3'd1;
  localparam logic [2:0] OFFSET_PROBE  = 3'd2;
  localparam logic [2:0] OFFSET_RSHIFT = 3'd3;
  localparam logic [2:0] OFFSET_TONES  = 3'd4;
  localparam logic [2:0] OFFSET_SYNCS  = 3'd5;
  localparam logic [2:0] OFFSET_ESAT   = 3'd6;

  slot_state_t   slot_state;
  slot_state_t   slot_next;
  access_state_t access_state;
  access_state_t access_next;

  logic        head_sync;
  logic [11:0] head_tone;
  logic        sync_p0;
  logic        early_flight;
  logic        late_flight;
  logic        head_gain_busy;
  logic        access_gain_busy;
  logic        access_hist_busy;
  logic        access_holds_row;
  logic        claim_block;
  logic        start_ok;
  logic        gain_edge_free;
  logic        hist_edge_free;
  logic        access_is_gain;
  logic        access_row_free;
  logic        access_edge_free;
  logic        access_read_issue;
  logic        access_write_issue;
  logic        tone_hist_read;
  logic        tone_hist_write;
  logic [2:0]  offset;
  logic [31:0] register_value;
  logic [31:0] tones_count;
  logic [31:0] syncs_count;
  logic [31:0] esat_count;
  logic        pilot_only;
  logic        p0_clk;
  logic        p4_clk;
  logic        p6_clk;
  logic        p7_clk;
  logic        p8_clk;
  logic        access_clk;
  logic        access_write;
  logic [1:0]  access_space;

  assign head_sync = head_data[44];
  assign head_tone = head_data[43:32];
  assign offset    = access_index[2:0];

  // -------------------------------------------------------------------------
  // Access request copy
  // -------------------------------------------------------------------------

  // The access bus is held until acc_done, but it crosses the top, so the
  // fields are copied at the strobe and every later use starts here.
  clk_gate u_access_gate (
    .clk         (clk_core),
    .enable      (access_state == ACCESS_IDLE && acc_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= acc_write;
    access_space <= acc_space;
    access_index <= acc_index;
    access_wdata <= acc_wdata;
    access_wstrb <= acc_wstrb;
  end

  // -------------------------------------------------------------------------
  // Row interlock
  // -------------------------------------------------------------------------

  // tone_p0 names the tone in P1 to P4 and tone_p4 the tone in P5 to P8.
  // Starts four or more cycles apart leave at most one tone in each range.
  assign early_flight = |valid[4:1];
  assign late_flight  = |valid[8:5];

  assign head_gain_busy = (early_flight && tone_p0[10:0] == head_tone[10:0])
                        || (late_flight && tone_p4[10:0] == head_tone[10:0]);

  assign access_gain_busy = (early_flight && tone_p0[10:0] == access_index[10:0])
                          || (late_flight && tone_p4[10:0] == access_index[10:0]);

  assign access_hist_busy = (early_flight && sync_p0 && tone_p0[9:0] == access_index[9:0])
                          || (late_flight && sync_p4 && tone_p4[9:0] == access_index[9:0]);

  // A table write holds its row from its read edge to its write edge
  always_comb begin
    case (access_state)
      ACCESS_READ_EDGE,
      ACCESS_CAPTURE,
      ACCESS_WRITE,
      ACCESS_WRITE_EDGE: access_holds_row = access_write;
      default:           access_holds_row = 1'b0;
    endcase
  end

  assign claim_block = access_holds_row
                     && ((access_space == SPACE_GAIN && access_index[10:0] == head_tone[10:0])
                      || (access_space == SPACE_HISTORY && head_sync && access_index[9:0] == head_tone[9:0]));

  // -------------------------------------------------------------------------
  // Tone slot chart
  // -------------------------------------------------------------------------

  // No start comes five cycles after the last one. The next start, four
  // cycles later, would meet the write-back in P9 of the tone before the
  // last one and slip a cycle, so a line with tones waiting would settle at
  // five cycles a tone.
  assign start_ok = head_valid
                  && decision_room
                  && (report_room || !head_sync)
                  && !valid[5]
                  && !valid[9]
                  && !head_gain_busy
                  && !claim_block;

  assign start = slot_state == READY && start_ok;

  always_comb begin
    case (slot_state)
      READY:   slot_next = start ? GAP1 : READY;
      GAP1:    slot_next = GAP2;
      GAP2:    slot_next = GAP3;
      default: slot_next = READY;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_state <= READY;
      valid      <= '0;
      busy       <= 1'b0;
    end else begin
      slot_state <= slot_next;
      valid      <= {valid[9:1], start};
      busy       <= start || |valid[9:1];
    end
  end

  // -------------------------------------------------------------------------
  // Carried tone fields
  // -------------------------------------------------------------------------

  clk_gate u_p0_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    x_i     <= head_data[15:0];
    x_q     <= head_data[31:16];
    tone_p0 <= head_tone;
    sync_p0 <= head_sync;
  end

  clk_gate u_p4_gate (
    .clk         (clk_core),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    tone_p4 <= tone_p0;
    sync_p4 <= sync_p0;
  end

  clk_gate u_p6_gate (
    .clk         (clk_core),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    loading_p6 <= loading_p2;
  end

  clk_gate u_p7_gate (
    .clk         (clk_core),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  // With pilot-only tracking on, data tones adapt neither the gain nor the
  // correction. The flag is sampled here once a tone, so both see one value.
  always_ff @(posedge p7_clk) begin
    update_p7 <= sync_p4 || (loading_p6 != 4'd0 && !pilot_only);
  end

  clk_gate u_p8_gate (
    .clk         (clk_core),
    .enable      (valid[8]),
    .test_enable (scan_en),
    .gated_clk   (p8_clk)
  );

  always_ff @(posedge p8_clk) begin
    tone_p8 <= tone_p4;
  end

  // -------------------------------------------------------------------------
  // Access chart
  // -------------------------------------------------------------------------

  assign gain_edge_free = !start && !valid[9];
  assign hist_edge_free = !(sync_p4 && (valid[5] || valid[6] || valid[8]));

  assign access_is_gain   = access_space == SPACE_GAIN;
  assign access_row_free  = access_is_gain ? !access_gain_busy : !access_hist_busy;
  assign access_edge_free = access_is_gain ? gain_edge_free : hist_edge_free;

  // A read is never issued beside a start, so the row check sees every
  // tone that could touch the row before the access is done.
  assign access_read_issue  = access_state == ACCESS_READ && !start && access_edge_free && access_row_free;
  assign access_write_issue = access_state == ACCESS_WRITE && access_edge_free;

  always_comb begin
    case (access_state)
      ACCESS_IDLE: begin
        if (!acc_valid)
          access_next = ACCESS_IDLE;
        else if (acc_space == SPACE_REGISTER)
          access_next = ACCESS_REGISTER;
        else
          access_next = ACCESS_READ;
      end
      ACCESS_REGISTER:  access_next = ACCESS_IDLE;
      ACCESS_READ:      access_next = access_read_issue ? ACCESS_READ_EDGE : ACCESS_READ;
      ACCESS_READ_EDGE: access_next = ACCESS_CAPTURE;
      ACCESS_CAPTURE:   access_next = access_write ? ACCESS_WRITE : ACCESS_REPLY;
      ACCESS_REPLY:     access_next = ACCESS_IDLE;
      ACCESS_WRITE:     access_next = access_write_issue ? ACCESS_WRITE_EDGE : ACCESS_WRITE;
      default:          access_next = ACCESS_IDLE;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      access_state <= ACCESS_IDLE;
    else
      access_state <= access_next;
  end

  // -------------------------------------------------------------------------
  // Macro control, look-ahead registered
  // -------------------------------------------------------------------------

  assign tone_hist_read  = valid[5] && sync_p4;
  assign tone_hist_write = valid[8] && sync_p4;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      gain_read    <= '0;
      gain_write   <= '0;
      gain_access  <= 1'b0;
      gain_capture <= 1'b0;
      hist_read    <= '0;
      hist_write   <= '0;
      hist_access  <= 1'b0;
      hist_capture <= 1'b0;
    end else begin
      gain_read    <= (start ? 8'(1 << head_tone[2:0]) : 8'd0)
                    | (access_read_issue && access_is_gain ? 8'(1 << access_index[2:0]) : 8'd0);
      gain_write   <= (valid[9] ? 8'(1 << tone_p8[2:0]) : 8'd0)
                    | (access_write_issue && access_is_gain ? 8'(1 << access_index[2:0]) : 8'd0);
      gain_access  <= access_write_issue && access_is_gain;
      gain_capture <= access_state == ACCESS_READ_EDGE && access_is_gain;
      hist_read    <= (tone_hist_read ? 4'(1 << tone_p4[1:0]) : 4'd0)
                    | (access_read_issue && !access_is_gain ? 4'(1 << access_index[1:0]) : 4'd0);
      hist_write   <= (tone_hist_write ? 4'(1 << tone_p4[1:0]) : 4'd0)
                    | (access_write_issue && !access_is_gain ? 4'(1 << access_index[1:0]) : 4'd0);
      hist_access  <= access_write_issue && !access_is_gain;
      hist_capture <= access_state == ACCESS_READ_EDGE && !access_is_gain;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start)
      gain_row <= head_tone[10:3];
    else if (valid[9])
      gain_row <= tone_p8[10:3];
    else
      gain_row <= access_index[10:3];

    if (tone_hist_read || tone_hist_write)
      hist_row <= tone_p4[9:2];
    else
      hist_row <= access_index[9:2];
  end

  // Checks start at the first reset, so that no assertion fires from the
  // random start state of a gate-level run
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // One request for each table edge
  one_gain_source: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    $onehot0({start, valid[9], access_is_gain && (access_read_issue || access_write_issue)}));
  one_hist_source: assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1)
    $onehot0({tone_hist_read, valid[6] && sync_p4, tone_hist_write,
              !access_is_gain && (access_read_issue || access_write_issue)}));

  // -------------------------------------------------------------------------
  // Line registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      step_gain  <= 5'd20;
      step_corr  <= 5'd18;
      pilot_only <= 1'b0;
      probe      <= 2'd0;
      rshift     <= 4'd4;
    end else if (access_state == ACCESS_REGISTER && access_write) begin
      if (offset == OFFSET_STEP && access_wstrb[0])
        step_gain <= access_wdata[4:0];
      if (offset == OFFSET_STEP && access_wstrb[1])
        step_corr <= access_wdata[12:8];
      if (offset == OFFSET_STEP && access_wstrb[2])
        pilot_only <= access_wdata[16];
      if (offset == OFFSET_PROBE && access_wstrb[0])
        probe <= access_wdata[1:0];
      if (offset == OFFSET_RSHIFT && access_wstrb[0])
        rshift <= access_wdata[3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      corr_write <= 1'b0;
    else
      corr_write <= access_state == ACCESS_IDLE
                 && acc_valid
                 && acc_write
                 && acc_space == SPACE_REGISTER
                 && acc_index[2:0] == OFFSET_CORR;
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tones_count <= '0;
      syncs_count <= '0;
      esat_count  <= '0;
    end else begin
      if (start)
        tones_count <= tones_count + 32'd1;
      if (start && head_sync)
        syncs_count <= syncs_count + 32'd1;
      if (valid[8] && q_clip)
        esat_count <= esat_count + 32'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Access reply
  // -------------------------------------------------------------------------

  always_comb begin
    case (offset)
      OFFSET_CORR:   register_value = {c_q, c_i};
      OFFSET_STEP:   register_value = {15'd0, pilot_only, 3'd0, step_corr, 3'd0, step_gain};
      OFFSET_PROBE:  register_value = {30'd0, probe};
      OFFSET_RSHIFT: register_value = {28'd0, rshift};
      OFFSET_TONES:  register_value = tones_count;
      OFFSET_SYNCS:  register_value = syncs_count;
      OFFSET_ESAT:   register_value = esat_count;
      default:       register_value = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else
      acc_done <= access_state == ACCESS_REGISTER
               || access_state == ACCESS_REPLY
               || access_state == ACCESS_WRITE_EDGE;
  end

  always_ff @(posedge clk_core) begin
    if (access_state == ACCESS_REGISTER)
      acc_rdata <= register_value;
    else if (access_state == ACCESS_REPLY)
      acc_rdata <= access_is_gain ? gain_word : {16'd0, hist_word};
  end

endmodule
