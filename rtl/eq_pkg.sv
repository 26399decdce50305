package eq_pkg;

  parameter int LANES = 8;

  localparam int STREAMS = 4;
  localparam int REBUILD_SLOTS = 32;
  localparam int FILTER_SLOTS = 48;

  // pipeline depths
  localparam int MEAN_LATENCY = 4;
  localparam int MAPPER_LATENCY = 7;
  localparam int DEMAP_LATENCY = 5;
  localparam int ROW_LATENCY = 8;

  // the read-side mapper takes two streams per cycle, so a prior vector is read twice.
  localparam int READ_STREAMS = 2;
  localparam int WRITE_STREAMS = 2;
  localparam int MEAN_READS = STREAMS / READ_STREAMS;
  localparam int MEAN_ADVANCE = MEAN_READS + 1 + MEAN_LATENCY;

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // schedule
  function automatic bit packed_layout();
    return LANES == 10;
  endfunction

  function automatic int rebuild_cycles();
    return ceil_div(REBUILD_SLOTS, LANES);
  endfunction

  function automatic int set_words();
    if (packed_layout())
      return ceil_div(REBUILD_SLOTS + FILTER_SLOTS, LANES);
    return ceil_div(FILTER_SLOTS, LANES);
  endfunction

  function automatic int channel_words();
    if (packed_layout())
      return 0;
    return rebuild_cycles();
  endfunction

  function automatic int cycles_per_vector();
    return channel_words() + set_words();
  endfunction

  function automatic int coef_words();
    return channel_words() + 8 * set_words();
  endfunction

  function automatic int word_address(input int set, input int cycle);
    if (packed_layout())
      return set * set_words() + cycle;
    if (cycle < rebuild_cycles())
      return cycle;
    return channel_words() + set * set_words() + cycle - rebuild_cycles();
  endfunction

  // products are numbered 0 to 31 for the rebuild and 32 to 79 for the filter (32 plus the
  // filter slot). -1 marks a lane that is idle in that cycle.
  function automatic int slot_of(input int cycle, input int lane);
    int index;
    if (cycle < 0 || cycle >= cycles_per_vector())
      return -1;
    if (packed_layout()) begin
      index = LANES * cycle + lane;
      return (index < REBUILD_SLOTS + FILTER_SLOTS) ? index : -1;
    end
    if (cycle < rebuild_cycles()) begin
      index = LANES * cycle + lane;
      return (index < REBUILD_SLOTS) ? index : -1;
    end
    index = LANES * (cycle - rebuild_cycles()) + lane;
    return (index < FILTER_SLOTS) ? REBUILD_SLOTS + index : -1;
  endfunction

  // rows 0 to 3 rebuild r[i], rows 4 to 7 filter z[k]
  function automatic int row_of(input int slot);
    if (slot < 0)
      return -1;
    if (slot < REBUILD_SLOTS)
      return slot / 8;
    return 4 + (slot - REBUILD_SLOTS) / 12;
  endfunction

  function automatic bit row_present(input int cycle, input int row);
    for (int lane = 0; lane < LANES; lane++) begin
      if (row >= 0 && row_of(slot_of(cycle, lane)) == row)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int first_row(input int cycle);
    for (int row = 0; row < 8; row++) begin
      if (row_present(cycle, row))
        return row;
    end
    return -1;
  endfunction

  function automatic int second_row(input int cycle);
    for (int row = 7; row >= 0; row--) begin
      if (row_present(cycle, row))
        return (row == first_row(cycle)) ? -1 : row;
    end
    return -1;
  endfunction

  function automatic bit first_continues(input int cycle);
    return cycle > 0 && first_row(cycle) >= 0 && row_present(cycle - 1, first_row(cycle));
  endfunction

  function automatic bit first_ends(input int cycle);
    return first_row(cycle) >= 0 && !row_present(cycle + 1, first_row(cycle));
  endfunction

  function automatic int last_cycle_of_row(input int row);
    int last;
    last = -1;
    for (int cycle = 0; cycle < cycles_per_vector(); cycle++) begin
      if (row_present(cycle, row))
        last = cycle;
    end
    return last;
  endfunction

  // filter row that opens in a cycle, or -1
  function automatic int filter_row_start(input int cycle);
    if (first_row(cycle) >= 4 && !first_continues(cycle))
      return first_row(cycle) - 4;
    if (second_row(cycle) >= 4)
      return second_row(cycle) - 4;
    return -1;
  endfunction

  // the residual window shifts when row 0 of the next residual is written. operand selects
  // from this cycle on see the shifted window.
  function automatic int window_shift_cycle();
    return last_cycle_of_row(0) + ROW_LATENCY - 1;
  endfunction

  function automatic int first_tap2_cycle();
    int slot;
    for (int cycle = 0; cycle < cycles_per_vector(); cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot = slot_of(cycle, lane);
        if (slot >= REBUILD_SLOTS && ((slot - REBUILD_SLOTS) % 12) / 4 == 2)
          return cycle;
      end
    end
    return -1;
  endfunction

  // operand code of a lane: 0 to 3 m(n+2)[j], 4 to 7 m(n+1)[j], 8 + 4w + j window entry w,
  // 24 zero.
  function automatic int operand_source(input int cycle, input int lane);
    int slot;
    int filter;
    int tap;
    slot = slot_of(cycle, lane);
    if (slot < 0)
      return 24;
    if (slot < REBUILD_SLOTS) begin
      if (slot % 8 < 4)
        return slot % 4;
      return 4 + slot % 4;
    end
    filter = slot - REBUILD_SLOTS;
    tap = (filter % 12) / 4;
    if (cycle < window_shift_cycle())
      return 8 + 4 * (tap + 1) + filter % 4;
    return 8 + 4 * tap + filter % 4;
  endfunction

  // cycles between the starts of the two prologue slots and of the second and slot 0. the
  // second gap covers the rebuild latency of r(1) ahead of its first use as a tap-2 operand.
  function automatic int prologue_spacing(input int index);
    int needed;
    if (index == 0)
      return rebuild_cycles();
    needed = last_cycle_of_row(3) + ROW_LATENCY - 1 - first_tap2_cycle();
    return (needed > rebuild_cycles()) ? needed : rebuild_cycles();
  endfunction

  // cycles from the decision on a slot to its vector leaving the demapper, and the vectors
  // that can be in flight at a decision.
  function automatic int decision_to_output();
    return MEAN_ADVANCE + cycles_per_vector() - 1 + ROW_LATENCY + DEMAP_LATENCY;
  endfunction

  function automatic int vectors_in_flight();
    return ceil_div(decision_to_output() + 1, cycles_per_vector());
  endfunction

  localparam int EXT_FIFO_DEPTH = vectors_in_flight() + 2;

  // carry-save multiply
  // the product of a signed 8-bit multiplier and a signed multiplicand of up to 16 bits is
  // formed from radix-4 Booth rows and 3:2 compressors, with one carry chain at the end.
  // a plain operator maps to a chain of adders in synthesis.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic signed [23:0] booth_multiply(input logic signed [7:0] multiplier,
                                                        input logic signed [15:0] multiplicand);
    logic [31:0] rows [5];
    logic [31:0] single;
    logic [63:0] pair;
    logic [31:0] level [4];
    single = 32'(multiplicand);
    rows[4] = '0;
    for (int digit = 0; digit < 4; digit++) begin
      logic        high;
      logic        middle;
      logic        low;
      logic [31:0] selected;
      high = multiplier[2 * digit + 1];
      middle = multiplier[2 * digit];
      low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
      if (middle ^ low)
        selected = single;
      else if (high != middle)
        selected = single << 1;
      else
        selected = '0;
      rows[digit] = (high ? ~selected : selected) << (2 * digit);
      rows[4][2 * digit] = high;
    end
    pair = compress(rows[0], rows[1], rows[2]);
    level[0] = pair[31:0];
    level[1] = pair[63:32];
    pair = compress(rows[3], rows[4], level[0]);
    level[2] = pair[31:0];
    level[3] = pair[63:32];
    pair = compress(level[1], level[2], level[3]);
    return 24'(pair[31:0] + pair[63:32]);
  endfunction

  // soft mapper
  function automatic logic [6:0] tanh_magnitude(input logic [5:0] magnitude);
    case (magnitude)
      6'd0: return 7'd0;
      6'd1: return 7'd16;
      6'd2: return 7'd31;
      6'd3: return 7'd46;
      6'd4: return 7'd59;
      6'd5: return 7'd70;
      6'd6: return 7'd81;
      6'd7: return 7'd89;
      6'd8: return 7'd97;
      6'd9: return 7'd103;
      6'd10: return 7'd108;
      6'd11: return 7'd112;
      6'd12: return 7'd115;
      6'd13: return 7'd118;
      6'd14: return 7'd120;
      6'd15: return 7'd121;
      6'd16: return 7'd122;
      6'd17: return 7'd123;
      6'd18: return 7'd124;
      6'd19: return 7'd125;
      6'd20: return 7'd125;
      6'd21: return 7'd126;
      6'd22: return 7'd126;
      6'd23: return 7'd126;
      6'd24: return 7'd126;
      default: return 7'd127;
    endcase
  endfunction

  function automatic logic signed [7:0] tanh_table(input logic signed [5:0] llr);
    logic [5:0] magnitude;
    logic [7:0] value;
    magnitude = llr[5] ? 6'(-llr) : llr;
    value = {1'b0, tanh_magnitude(magnitude)};
    return llr[5] ? -value : value;
  endfunction

  function automatic int bits_per_dimension(input logic [1:0] mod);
    case (mod)
      2'd0: return 2;
      2'd1: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic logic [17:0] n_kb(input logic [1:0] mod);
    case (mod)
      2'd0: return 18'd209715;
      2'd1: return 18'd49932;
      default: return 18'd12336;
    endcase
  endfunction

endpackage
