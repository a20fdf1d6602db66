// ===========================================================================
// slc_model_pkg.sv: bit-exact transaction model of Ruston-SLC
// ===========================================================================

package slc_model_pkg;

  // -------------------------------------------------------------------------
  // Sizes and constants
  // -------------------------------------------------------------------------

  localparam int          LINES        = 8;
  localparam int          TONE_COUNT   = 4096;
  localparam logic [31:0] IDENT_VALUE  = 32'h534C4301;
  localparam logic [31:0] CORR_RESET   = 32'h00004000;
  localparam logic [31:0] STEP_RESET   = 32'h00001214;
  localparam logic [31:0] PROBE_RESET  = 32'h00000000;
  localparam logic [31:0] RSHIFT_RESET = 32'h00000004;

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  // Decoded register map address
  typedef enum int {
    REGION_GAIN,
    REGION_HISTORY,
    REGION_LINE,
    REGION_GLOBAL,
    REGION_UNMAPPED
  } region_t;

  typedef struct {
    region_t  region;
    int       line;
    int       index;
  } map_entry_t;

  // Outputs of one tone
  typedef struct {
    logic [31:0] decision;
    bit          has_sample;
    logic [27:0] sample;
    logic [31:0] gain_before;
    logic [31:0] gain_after;
    logic [15:0] history_before;
    logic [15:0] history_after;
  } tone_result_t;

  // -------------------------------------------------------------------------
  // Arithmetic operators
  // -------------------------------------------------------------------------

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic bit clips(longint value, int width);
    return sat(value, width) != value;
  endfunction

  function automatic longint sext(logic [63:0] value, int width);
    longint result;
    result = longint'(value) <<< (64 - width);
    return result >>> (64 - width);
  endfunction

  function automatic map_entry_t decode(logic [18:0] address);
    map_entry_t entry;
    entry.line  = 0;
    entry.index = 0;
    if (!address[18]) begin
      entry.region = address[17] ? REGION_HISTORY : REGION_GAIN;
      entry.line   = int'(address[16:14]);
      entry.index  = int'(address[13:2]);
    end
    else if (address[17:11] == 7'd0) begin
      entry.line  = int'(address[10:8]);
      entry.index = int'(address[7:2]);
      entry.region = (entry.index <= 6) ? REGION_LINE : REGION_UNMAPPED;
    end
    else if (address[17:8] == 10'h008) begin
      entry.index = int'(address[7:2]);
      entry.region = (entry.index <= 1) ? REGION_GLOBAL : REGION_UNMAPPED;
    end
    else begin
      entry.region = REGION_UNMAPPED;
    end
    return entry;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value,
                                              logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Slicer
  // -------------------------------------------------------------------------

  // Level index of one axis for L levels of unit 2^unit_log2
  function automatic int level_index(longint value, int levels, int unit_log2);
    longint index;
    index = (value + longint'(levels) * (longint'(1) <<< unit_log2)) >>> (unit_log2 + 1);
    if (index < 0)
      index = 0;
    if (index > levels - 1)
      index = levels - 1;
    return int'(index);
  endfunction

  function automatic longint level_value(int index, int levels, int unit_log2);
    return longint'(2 * index + 1 - levels) * (longint'(1) <<< unit_log2);
  endfunction

  // Decision of z for loading b: indices and decided point
  function automatic void slice(input longint zi, input longint zq, input int loading,
                                output int index_i, output int index_q,
                                output longint di, output longint dq);
    int b;
    int m;
    int unit_log2;
    int levels_i;
    int levels_q;
    b = (loading > 12) ? 12 : loading;
    index_i = 0;
    index_q = 0;
    di = 0;
    dq = 0;

    if (b == 0)
      return;

    if (b == 1) begin
      unit_log2 = 13;
      index_i = level_index(zi, 2, unit_log2);
      di = level_value(index_i, 2, unit_log2);
      return;
    end

    if (b == 3) begin
      unit_log2 = 12;
      levels_i = 4;
      levels_q = 2;
    end
    else if (b % 2 == 0) begin
      m = b / 2;
      unit_log2 = 14 - m;
      levels_i = 1 << m;
      levels_q = levels_i;
    end
    else begin
      m = (b - 1) / 2;
      unit_log2 = 13 - m;
      levels_i = 3 * (1 << (m - 1));
      levels_q = levels_i;
    end

    index_i = level_index(zi, levels_i, unit_log2);
    index_q = level_index(zq, levels_q, unit_log2);

    // Cross corners
    if (b >= 5 && b % 2 == 1) begin
      int     span;
      int     corner;
      longint bound;
      longint excess_i;
      longint excess_q;
      bit     high_i;
      bit     high_q;
      bit     edge_i;
      bit     edge_q;
      span   = levels_i;
      corner = 1 << (m - 2);
      high_i = index_i >= span - corner;
      high_q = index_q >= span - corner;
      edge_i = (index_i < corner) || high_i;
      edge_q = (index_q < corner) || high_q;
      if (edge_i && edge_q) begin
        bound    = longint'(span - 2 * corner) * (longint'(1) <<< unit_log2);
        excess_i = high_i ? zi - bound : -bound - zi;
        excess_q = high_q ? zq - bound : -bound - zq;
        if (excess_i <= excess_q)
          index_i = high_i ? span - corner - 1 : corner;
        else
          index_q = high_q ? span - corner - 1 : corner;
      end
    end

    di = level_value(index_i, levels_i, unit_log2);
    dq = level_value(index_q, levels_q, unit_log2);
  endfunction

  // -------------------------------------------------------------------------
  // One line partition
  // -------------------------------------------------------------------------

  class slc_line_model;

    int          line;

    // Tables, with a mask of the bytes whose value is known
    logic [31:0] gain          [TONE_COUNT];
    logic [3:0]  gain_known    [TONE_COUNT];
    logic [15:0] history       [TONE_COUNT];
    logic [1:0]  history_known [TONE_COUNT];

    // Line registers
    logic [31:0] corr;
    bit          held;
    longint      held_i;
    longint      held_q;
    logic [4:0]  gain_shift;
    logic [4:0]  corr_shift;
    bit          pilot_only;
    logic [1:0]  probe;
    logic [3:0]  report_shift;
    logic [31:0] tones;
    logic [31:0] syncs;
    logic [31:0] esat;

    function new(int line_number);
      line = line_number;
      for (int t = 0; t < TONE_COUNT; t++) begin
        gain[t]          = '0;
        gain_known[t]    = '0;
        history[t]       = '0;
        history_known[t] = '0;
      end
      reset();
    endfunction

    function void reset();
      corr         = CORR_RESET;
      held         = 1'b0;
      held_i       = 0;
      held_q       = 0;
      gain_shift   = STEP_RESET[4:0];
      corr_shift   = STEP_RESET[12:8];
      pilot_only   = STEP_RESET[16];
      probe        = PROBE_RESET[1:0];
      report_shift = RSHIFT_RESET[3:0];
      tones        = '0;
      syncs        = '0;
      esat         = '0;
    endfunction

    function logic [31:0] read_register(int index);
      case (index)
        0:       return corr;
        1:       return {15'd0, pilot_only, 3'd0, corr_shift, 3'd0, gain_shift};
        2:       return {30'd0, probe};
        3:       return {28'd0, report_shift};
        4:       return tones;
        5:       return syncs;
        6:       return esat;
        default: return '0;
      endcase
    endfunction

    function void write_register(int index, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = merge_bytes(read_register(index), data, strobe);
      case (index)
        0: begin
          corr = value;
          held = 1'b0;
        end
        1: begin
          gain_shift = value[4:0];
          corr_shift = value[12:8];
          pilot_only = value[16];
        end
        2: probe = value[1:0];
        3: report_shift = value[3:0];
        default: ;
      endcase
    endfunction

    function void copy_registers(slc_line_model source);
      corr         = source.corr;
      held         = source.held;
      held_i       = source.held_i;
      held_q       = source.held_q;
      gain_shift   = source.gain_shift;
      corr_shift   = source.corr_shift;
      pilot_only   = source.pilot_only;
      probe        = source.probe;
      report_shift = source.report_shift;
      tones        = source.tones;
      syncs        = source.syncs;
      esat         = source.esat;
    endfunction

    function bit gain_defined(int tone);
      return gain_known[tone] == 4'hF;
    endfunction

    // One tone in stream order
    function tone_result_t process(bit sync, int tone, logic [15:0] x_i, logic [15:0] x_q);
      tone_result_t result;
      longint xi, xq, gi, gq, ci, cq;
      longint yi, yq, zi, zq, pi, pq;
      longint ri, rq, ei, eq, qi_raw, qq_raw, qi, qq;
      longint update_i, update_q, delta_i, delta_q;
      longint new_gi, new_gq;
      int     loading;
      int     b;
      int     index_i;
      int     index_q;
      longint di;
      longint dq;
      logic [1:0] pilot;

      result.gain_before    = gain[tone];
      result.history_before = history[tone];

      // Gain apply
      xi = sext(64'(x_i), 16);
      xq = sext(64'(x_q), 16);
      gi = sext(64'(gain[tone][13:0]), 14);
      gq = sext(64'(gain[tone][27:14]), 14);
      loading = int'(gain[tone][31:28]);
      b = (loading > 12) ? 12 : loading;
      ci = sext(64'(corr[15:0]), 16);
      cq = sext(64'(corr[31:16]), 16);

      yi = sat(rnd(xi * gi - xq * gq, 12), 16);
      yq = sat(rnd(xi * gq + xq * gi, 12), 16);
      zi = sat(rnd(yi * ci - yq * cq, 14), 16);
      zq = sat(rnd(yi * cq + yq * ci, 14), 16);
      pi = sat(rnd(xi * ci - xq * cq, 14), 16);
      pq = sat(rnd(xi * cq + xq * ci, 14), 16);

      // Slicer and reference
      slice(zi, zq, loading, index_i, index_q, di, dq);
      if (sync) begin
        pilot = probe ^ tone[1:0];
        ri = pilot[0] ? -8192 : 8192;
        rq = pilot[1] ? -8192 : 8192;
      end
      else begin
        ri = di;
        rq = dq;
      end

      // Error and quantized error
      ei = zi - ri;
      eq = zq - rq;
      qi_raw = rnd(ei, int'(report_shift));
      qq_raw = rnd(eq, int'(report_shift));
      qi = sat(qi_raw, 8);
      qq = sat(qq_raw, 8);

      // Updates
      if (sync || (b > 0 && !pilot_only)) begin
        update_i = rnd(ei * pi + eq * pq, int'(gain_shift));
        update_q = rnd(eq * pi - ei * pq, int'(gain_shift));
        delta_i  = rnd(ei * yi + eq * yq, int'(corr_shift));
        delta_q  = rnd(eq * yi - ei * yq, int'(corr_shift));
      end
      else begin
        update_i = 0;
        update_q = 0;
        delta_i  = 0;
        delta_q  = 0;
      end
      new_gi = sat(gi - update_i, 14);
      new_gq = sat(gq - update_q, 14);

      // Correction order: read, apply the held update, hold this one
      if (held) begin
        corr[15:0]  = 16'(sat(ci - held_i, 16));
        corr[31:16] = 16'(sat(cq - held_q, 16));
      end
      held   = 1'b1;
      held_i = delta_i;
      held_q = delta_q;

      gain[tone] = {gain[tone][31:28], 14'(new_gq), 14'(new_gi)};
      if (sync) begin
        history[tone]       = {8'(qq), 8'(qi)};
        history_known[tone] = 2'b11;
      end

      tones = tones + 1;
      if (sync)
        syncs = syncs + 1;
      if (clips(qi_raw, 8) || clips(qq_raw, 8))
        esat = esat + 1;

      result.decision   = {4'(loading), sync, 3'(line), 12'(tone), 6'(index_i), 6'(index_q)};
      result.has_sample = sync;
      result.sample     = {12'(tone), 8'(qq), 8'(qi)};
      result.gain_after = gain[tone];
      result.history_after = history[tone];
      return result;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Whole block: eight lines and the register map
  // -------------------------------------------------------------------------

  class slc_model;

    slc_line_model lines [LINES];

    function new();
      for (int k = 0; k < LINES; k++)
        lines[k] = new(k);
    endfunction

    function void reset_core();
      for (int k = 0; k < LINES; k++)
        lines[k].reset();
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < LINES; k++)
        value[k] = lines[k].held;
      return value;
    endfunction

    // Expected read: data, byte mask of known bits, and response
    function void read(input logic [18:0] address, output logic [31:0] data,
                       output logic [31:0] known, output logic [1:0] response);
      map_entry_t entry;
      entry    = decode(address);
      data     = '0;
      known    = '1;
      response = RESP_OKAY;
      case (entry.region)
        REGION_GAIN: begin
          data = lines[entry.line].gain[entry.index];
          for (int b = 0; b < 4; b++)
            known[8*b +: 8] = {8{lines[entry.line].gain_known[entry.index][b]}};
        end
        REGION_HISTORY: begin
          data = {16'd0, lines[entry.line].history[entry.index]};
          for (int b = 0; b < 2; b++)
            known[8*b +: 8] = {8{lines[entry.line].history_known[entry.index][b]}};
        end
        REGION_LINE:
          data = lines[entry.line].read_register(entry.index);
        REGION_GLOBAL:
          data = (entry.index == 0) ? IDENT_VALUE : status();
        default:
          response = RESP_SLVERR;
      endcase
    endfunction

    // Learn the bytes of a table word that were undefined before a read
    function void learn(logic [18:0] address, logic [31:0] data);
      map_entry_t entry;
      entry = decode(address);
      if (entry.region == REGION_GAIN) begin
        lines[entry.line].gain[entry.index]       = data;
        lines[entry.line].gain_known[entry.index] = 4'hF;
      end
      if (entry.region == REGION_HISTORY) begin
        lines[entry.line].history[entry.index]       = data[15:0];
        lines[entry.line].history_known[entry.index] = 2'b11;
      end
    endfunction

    function logic [1:0] write(logic [18:0] address, logic [31:0] data, logic [3:0] strobe);
      map_entry_t entry;
      entry = decode(address);
      case (entry.region)
        REGION_GAIN: begin
          lines[entry.line].gain[entry.index] =
            merge_bytes(lines[entry.line].gain[entry.index], data, strobe);
          lines[entry.line].gain_known[entry.index] |= strobe;
        end
        REGION_HISTORY: begin
          lines[entry.line].history[entry.index] =
            16'(merge_bytes({16'd0, lines[entry.line].history[entry.index]}, data, strobe));
          lines[entry.line].history_known[entry.index] |= strobe[1:0];
        end
        REGION_LINE:
          lines[entry.line].write_register(entry.index, data, strobe);
        REGION_GLOBAL: ;
        default:
          return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Address helpers
  // -------------------------------------------------------------------------

  function automatic logic [18:0] gain_address(int line, int tone);
    return 19'(32'h00000 + line * 32'h4000 + tone * 4);
  endfunction

  function automatic logic [18:0] history_address(int line, int tone);
    return 19'(32'h20000 + line * 32'h4000 + tone * 4);
  endfunction

  function automatic logic [18:0] line_address(int line, int offset);
    return 19'(32'h40000 + line * 32'h100 + offset);
  endfunction

  function automatic logic [18:0] global_address(int offset);
    return 19'(32'h40800 + offset);
  endfunction

endpackage
