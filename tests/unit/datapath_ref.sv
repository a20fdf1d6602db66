// ===========================================================================
// datapath_ref.sv: integer model of the tone arithmetic
// ===========================================================================

package datapath_ref;

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return floor_div(value + (longint'(1) << (shift - 1)), longint'(1) << shift);
  endfunction

  function automatic longint sat(longint value, int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Slicer
  // ---------------------------------------------------------------------------

  typedef struct {
    int     index_i;
    int     index_q;
    longint point_i;
    longint point_q;
  } slice_t;

  function automatic slice_t slice(longint value_i, longint value_q, int loading);
    slice_t result;
    int     bits;
    int     m;
    longint unit;
    int     levels_i;
    int     levels_q;
    int     corner;
    int     inner_high;
    longint border;
    longint excess_i;
    longint excess_q;

    bits   = (loading > 12) ? 12 : loading;
    corner = 0;
    unit   = 1;
    result = '{0, 0, 0, 0};
    if (bits == 0)
      return result;

    if (bits == 1) begin
      unit     = 1 << 13;
      levels_i = 2;
      levels_q = 1;
    end else if (bits == 3) begin
      unit     = 1 << 12;
      levels_i = 4;
      levels_q = 2;
    end else if (bits % 2 == 0) begin
      m        = bits / 2;
      unit     = longint'(1) << (14 - m);
      levels_i = 1 << m;
      levels_q = levels_i;
    end else begin
      m        = (bits - 1) / 2;
      unit     = longint'(1) << (13 - m);
      levels_i = 3 * (1 << (m - 1));
      levels_q = levels_i;
      corner   = 1 << (m - 2);
    end

    result.index_i = int'(clamp(floor_div(value_i + levels_i * unit, 2 * unit), 0, levels_i - 1));
    result.index_q = int'(clamp(floor_div(value_q + levels_q * unit, 2 * unit), 0, levels_q - 1));

    if (corner > 0) begin
      inner_high = levels_i - corner;
      if ((result.index_i < corner || result.index_i >= inner_high) &&
          (result.index_q < corner || result.index_q >= inner_high)) begin
        border     = (levels_i - 2 * corner) * unit;
        excess_i = (result.index_i >= inner_high) ? value_i - border : -border - value_i;
        excess_q = (result.index_q >= inner_high) ? value_q - border : -border - value_q;
        if (excess_i <= excess_q)
          result.index_i = (result.index_i >= inner_high) ? inner_high - 1 : corner;
        else
          result.index_q = (result.index_q >= inner_high) ? inner_high - 1 : corner;
      end
    end

    result.point_i = (2 * result.index_i + 1 - levels_i) * unit;
    if (levels_q > 1)
      result.point_q = (2 * result.index_q + 1 - levels_q) * unit;
    return result;
  endfunction

  function automatic longint pilot(int probe_bit, int tone_bit);
    return ((probe_bit ^ tone_bit) != 0) ? -8192 : 8192;
  endfunction

endpackage
