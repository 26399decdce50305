module eq_combine
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  unit_enable,
  input  logic                  scan_en,
  input  logic                  rst,

  input  logic                  step_valid,
  input  logic [3:0]            step,
  input  logic                  step_first,
  input  logic                  step_rebuild,
  input  logic                  step_filter,
  input  logic                  step_mean_zero,
  input  logic                  step_last,
  input  logic [7:0]            step_tag,
  input  logic [1:0]            step_pass,
  input  logic [1:0]            step_mod,

  input  logic [255:0]          coef_word,
  input  logic [111:0]          mean_in,
  input  logic [95:0]           sample_in,
  input  logic [LANES*54-1:0]   product,
  output logic [LANES*28-1:0]   operand,
  output logic [LANES-1:0]      operand_load,

  output logic                  z_valid,
  output logic [1:0]            z_stream,
  output logic [31:0]           z_data,
  output logic [11:0]           z_gain,
  output logic [7:0]            z_scale,
  output logic [1:0]            z_mod,
  output logic [7:0]            z_tag,
  output logic [1:0]            z_pass,
  output logic                  z_last
);

  localparam int CYCLES = cycles_per_vector();
  localparam int GROUPS = ceil_div(LANES, 4);

  // schedule tables, one entry per cycle of a vector
  function automatic logic [63:0] first_row_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      table_bits[4 * cycle +: 3] = 3'(first_row(cycle));
      table_bits[4 * cycle + 3] = first_row(cycle) >= 0;
    end
    return table_bits;
  endfunction

  function automatic logic [63:0] second_row_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      table_bits[4 * cycle +: 3] = 3'(second_row(cycle));
      table_bits[4 * cycle + 3] = second_row(cycle) >= 0;
    end
    return table_bits;
  endfunction

  function automatic logic [15:0] continue_table();
    logic [15:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      table_bits[cycle] = first_continues(cycle);
    return table_bits;
  endfunction

  function automatic logic [15:0] end_table();
    logic [15:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      table_bits[cycle] = first_ends(cycle);
    return table_bits;
  endfunction

  function automatic logic [47:0] restore_table();
    logic [47:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      table_bits[3 * cycle +: 2] = 2'(filter_row_start(cycle));
      table_bits[3 * cycle + 2] = filter_row_start(cycle) >= 0;
    end
    return table_bits;
  endfunction

  function automatic logic [16*LANES-1:0] mask_table(input bit second);
    logic [16*LANES-1:0] table_bits;
    int row;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      row = second ? second_row(cycle) : first_row(cycle);
      for (int lane = 0; lane < LANES; lane++)
        table_bits[LANES * cycle + lane] = row >= 0 && row_of(slot_of(cycle, lane)) == row;
    end
    return table_bits;
  endfunction

  function automatic logic [16*LANES-1:0] rebuild_table();
    logic [16*LANES-1:0] table_bits;
    int slot;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot = slot_of(cycle, lane);
        table_bits[LANES * cycle + lane] = slot >= 0 && slot < REBUILD_SLOTS;
      end
    end
    return table_bits;
  endfunction

  function automatic logic [79:0] source_table(input int lane);
    logic [79:0] table_bits;
    table_bits = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      table_bits[5 * cycle +: 5] = 5'(operand_source(cycle, lane));
    return table_bits;
  endfunction

  // a group of four lanes that never holds both rows of a cycle needs one adder, and a flag
  // that says which row it feeds.
  function automatic logic [15:0] group_split_table();
    logic [15:0] table_bits;
    logic [16*LANES-1:0] first;
    logic [16*LANES-1:0] second;
    table_bits = '0;
    first = mask_table(1'b0);
    second = mask_table(1'b1);
    for (int group = 0; group < GROUPS; group++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        logic in_first;
        logic in_second;
        in_first = 1'b0;
        in_second = 1'b0;
        for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
          if (lane < LANES) begin
            in_first = in_first | first[LANES * cycle + lane];
            in_second = in_second | second[LANES * cycle + lane];
          end
        end
        if (in_first && in_second)
          table_bits[group] = 1'b1;
      end
    end
    return table_bits;
  endfunction

  function automatic logic [16*4-1:0] group_side_table();
    logic [16*4-1:0] table_bits;
    logic [16*LANES-1:0] second;
    table_bits = '0;
    second = mask_table(1'b1);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
          if (lane < LANES && second[LANES * cycle + lane])
            table_bits[4 * cycle + group] = 1'b1;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [15:0] GROUP_SPLIT = group_split_table();
  localparam logic [63:0] GROUP_SIDE = group_side_table();
  localparam logic [63:0] FIRST_ROW = first_row_table();
  localparam logic [63:0] SECOND_ROW = second_row_table();
  localparam logic [15:0] CONTINUES = continue_table();
  localparam logic [15:0] ENDS = end_table();
  localparam logic [47:0] RESTORE = restore_table();
  localparam logic [16*LANES-1:0] MASK_FIRST = mask_table(1'b0);
  localparam logic [16*LANES-1:0] MASK_SECOND = mask_table(1'b1);
  localparam logic [16*LANES-1:0] REBUILD_LANES = rebuild_table();
  localparam logic [16*LANES-1:0] USED_LANES = MASK_FIRST | MASK_SECOND;

  // unit clock
  logic combine_clk;

  eq_clock_gate combine_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (combine_clk)
  );

  // control pipeline, stage s is s cycles after the coefficient read
  localparam int CONTROL_BITS = 21;
  localparam int FIRST_BIT = 4;
  localparam int REBUILD_BIT = 5;
  localparam int FILTER_BIT = 6;
  localparam int MEAN_ZERO_BIT = 7;
  localparam int LAST_BIT = 8;

  logic [CONTROL_BITS-1:0] control_0;
  logic [CONTROL_BITS-1:0] control [1:6];
  logic                    valid [1:6];

  assign control_0 = {step_mod, step_pass, step_tag, step_last, step_mean_zero, step_filter,
                      step_rebuild, step_first, step};

  always_ff @(posedge combine_clk) begin
    control[1] <= control_0;
    for (int stage = 2; stage <= 6; stage++)
      control[stage] <= control[stage - 1];
  end

  always_ff @(posedge combine_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 6; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= step_valid;
      for (int stage = 2; stage <= 6; stage++)
        valid[stage] <= valid[stage - 1];
    end
  end

  logic [3:0] step_1;
  logic [3:0] step_2;
  logic [3:0] step_3;
  logic [3:0] step_4;
  logic [3:0] step_5;

  assign step_1 = control[1][3:0];
  assign step_2 = control[2][3:0];
  assign step_3 = control[3][3:0];
  assign step_4 = control[4][3:0];
  assign step_5 = control[5][3:0];

  // table lookups are made one stage ahead and registered, to keep the decode of the cycle
  // index out of the adder and select paths.
  logic [CYCLES-1:0] cycle_1;

  always_ff @(posedge combine_clk) begin
    for (int cycle = 0; cycle < CYCLES; cycle++)
      cycle_1[cycle] <= step_valid && step == 4'(cycle);
  end

  // mean window, m(n) in entry 0, m(n+2) in entry 2
  logic [111:0] mean_window [3];
  logic [111:0] restore_mean;
  logic         mean_enable;
  logic         mean_clk;

  assign mean_enable = step_valid & (step == 4'd0) & unit_enable;

  eq_clock_gate mean_gate (
    .clk     (clk),
    .enable  (mean_enable),
    .scan_en (scan_en),
    .gclk    (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_window[0] <= step_first ? '0 : mean_window[1];
    mean_window[1] <= step_first ? '0 : mean_window[2];
    mean_window[2] <= step_mean_zero ? '0 : mean_in;
  end

  // the restore reads the mean up to one cycle into the next vector, after the window has
  // shifted, so it keeps its own copy.
  logic restore_enable;
  logic restore_clk;

  assign restore_enable = valid[1] & (step_1 == 4'd0) & unit_enable;

  eq_clock_gate restore_gate (
    .clk     (clk),
    .enable  (restore_enable),
    .scan_en (scan_en),
    .gclk    (restore_clk)
  );

  always_ff @(posedge restore_clk)
    restore_mean <= mean_window[0];

  // samples of the residual being rebuilt
  logic [95:0] samples;
  logic        sample_enable;
  logic        sample_clk;

  assign sample_enable = valid[1] & (step_1 == 4'd3) & unit_enable;

  eq_clock_gate sample_gate (
    .clk     (clk),
    .enable  (sample_enable),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk)
    samples <= sample_in;

  // set parameters from the words as they pass
  // with 10 lanes each half of a stream's parameters comes from its own word
  // packed, because each entry is written on its own gated clock
  logic [STREAMS-1:0][31:0] parameters;

  for (genvar k = 0; k < STREAMS; k++) begin : stream
    if (packed_layout()) begin : halves
      for (genvar half = 0; half < 2; half++) begin : half_of
        logic parameter_enable;
        logic parameter_clk;

        assign parameter_enable = valid[1] & (step_1 == 4'(2 * k + half)) & unit_enable;

        eq_clock_gate parameter_gate (
          .clk     (clk),
          .enable  (parameter_enable),
          .scan_en (scan_en),
          .gclk    (parameter_clk)
        );

        always_ff @(posedge parameter_clk)
          parameters[k][16 * half +: 16] <= coef_word[255:240];
      end
    end else begin : whole
      logic parameter_enable;
      logic parameter_clk;

      assign parameter_enable = valid[1] & (step_1 == 4'(rebuild_cycles() + k)) & unit_enable;

      eq_clock_gate parameter_gate (
        .clk     (clk),
        .enable  (parameter_enable),
        .scan_en (scan_en),
        .gclk    (parameter_clk)
      );

      always_ff @(posedge parameter_clk)
        parameters[k] <= coef_word[24 * LANES +: 32];
    end
  end

  // residual window, r(n+2) is written into entry 3
  // packed, because each entry is written on its own gated clock
  logic [3:0][111:0] residual_window;

  // operand select
  logic [27:0] candidates [25];

  always_comb begin
    for (int j = 0; j < STREAMS; j++) begin
      candidates[j] = mean_window[2][28 * j +: 28];
      candidates[4 + j] = mean_window[1][28 * j +: 28];
    end
    for (int entry = 0; entry < 4; entry++) begin
      logic [111:0] residual_entry;
      residual_entry = residual_window[entry];
      for (int j = 0; j < STREAMS; j++)
        candidates[8 + 4 * entry + j] = residual_entry[28 * j +: 28];
    end
    candidates[24] = '0;
  end

  // a lane's operand register loads only for a product that the combine uses. rebuild
  // products of a vector whose means are zero are masked instead, so that their operands can
  // hold.
  always_ff @(posedge combine_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      operand_load[lane] <= step_valid && USED_LANES[LANES * step + lane] &&
                            !(step_mean_zero && REBUILD_LANES[LANES * step + lane]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : select
    localparam logic [79:0] SOURCES = source_table(lane);

    logic [27:0] lane_operand;

    always_comb begin
      lane_operand = '0;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        lane_operand = lane_operand | ({28{cycle_1[cycle]}} & candidates[SOURCES[5 * cycle +: 5]]);
    end

    assign operand[28 * lane +: 28] = lane_operand;
  end

  // own-stream restore, real gain times complex mean in two stages
  // the gain and mean are picked one stage ahead of the product, from the values that the
  // registers will hold in the next cycle, because the stream select would otherwise sit in
  // front of the multiplier.
  logic [2:0]         restore_code;
  logic [1:0]         restore_stream;
  logic [31:0]        parameters_next [STREAMS];
  logic [111:0]       restore_mean_next;
  logic [11:0]        restore_gain_0;
  logic [7:0]         restore_scale_0;
  logic signed [13:0] restore_mean_real;
  logic signed [13:0] restore_mean_imag;
  logic [11:0]        restore_gain_1;
  logic [7:0]         restore_scale_1;
  logic signed [19:0] restore_real_high;
  logic [18:0]        restore_real_low;
  logic signed [19:0] restore_imag_high;
  logic [18:0]        restore_imag_low;
  logic [11:0]        restore_gain_2;
  logic [7:0]         restore_scale_2;
  logic [11:0]        restore_gain;
  logic [7:0]         restore_scale;
  logic signed [25:0] restore_real;
  logic signed [25:0] restore_imag;

  always_ff @(posedge combine_clk)
    restore_code <= RESTORE[3 * step_1 +: 3];

  assign restore_stream = restore_code[1:0];

  always_comb begin
    for (int k = 0; k < STREAMS; k++) begin
      parameters_next[k] = parameters[k];
      if (valid[1]) begin
        if (packed_layout()) begin
          if (step_1 == 4'(2 * k))
            parameters_next[k][15:0] = coef_word[255:240];
          if (step_1 == 4'(2 * k + 1))
            parameters_next[k][31:16] = coef_word[255:240];
        end else if (step_1 == 4'(rebuild_cycles() + k)) begin
          parameters_next[k] = coef_word[24 * LANES +: 32];
        end
      end
    end
    restore_mean_next = (valid[1] && step_1 == 4'd0) ? mean_window[0] : restore_mean;
  end

  always_ff @(posedge combine_clk) begin
    logic [31:0] selected;
    selected = parameters_next[restore_stream];
    restore_gain_0 <= control[2][LAST_BIT] ? selected[23:12] : selected[11:0];
    restore_scale_0 <= selected[31:24];
    restore_mean_real <= restore_mean_next[28 * restore_stream +: 14];
    restore_mean_imag <= restore_mean_next[28 * restore_stream + 14 +: 14];
  end

  always_ff @(posedge combine_clk) begin
    logic signed [15:0] gain_signed;
    gain_signed = $signed({4'd0, restore_gain_0});
    restore_gain_1 <= restore_gain_0;
    restore_scale_1 <= restore_scale_0;
    restore_real_high <= 20'(booth_multiply(8'($signed(restore_mean_real[13:7])), gain_signed));
    restore_real_low <= 19'(booth_multiply({1'b0, restore_mean_real[6:0]}, gain_signed));
    restore_imag_high <= 20'(booth_multiply(8'($signed(restore_mean_imag[13:7])), gain_signed));
    restore_imag_low <= 19'(booth_multiply({1'b0, restore_mean_imag[6:0]}, gain_signed));
  end

  always_ff @(posedge combine_clk) begin
    restore_gain_2 <= restore_gain_1;
    restore_scale_2 <= restore_scale_1;
    restore_gain <= restore_gain_2;
    restore_scale <= restore_scale_2;
    restore_real <= (26'(restore_real_high) <<< 7) + 26'(restore_real_low);
    restore_imag <= (26'(restore_imag_high) <<< 7) + 26'(restore_imag_low);
  end

  // first adder level, masked sums of four lanes for each of the two rows
  logic [LANES-1:0]   mask_first;
  logic [LANES-1:0]   mask_second;
  logic signed [28:0] first_real [GROUPS];
  logic signed [28:0] first_imag [GROUPS];
  logic signed [28:0] second_real [GROUPS];
  logic signed [28:0] second_imag [GROUPS];

  logic [LANES-1:0] held_4;

  assign held_4 = control[4][MEAN_ZERO_BIT] ? REBUILD_LANES[LANES * step_4 +: LANES] : '0;

  always_ff @(posedge combine_clk) begin
    mask_first <= MASK_FIRST[LANES * step_4 +: LANES] & ~held_4;
    mask_second <= MASK_SECOND[LANES * step_4 +: LANES] & ~held_4;
  end

  logic signed [26:0] masked_first_real [4*GROUPS];
  logic signed [26:0] masked_first_imag [4*GROUPS];
  logic signed [26:0] masked_second_real [4*GROUPS];
  logic signed [26:0] masked_second_imag [4*GROUPS];

  always_comb begin
    for (int lane = 0; lane < 4 * GROUPS; lane++) begin
      masked_first_real[lane] = '0;
      masked_first_imag[lane] = '0;
      masked_second_real[lane] = '0;
      masked_second_imag[lane] = '0;
      if (lane < LANES) begin
        if (mask_first[lane]) begin
          masked_first_real[lane] = product[54 * lane +: 27];
          masked_first_imag[lane] = product[54 * lane + 27 +: 27];
        end
        if (mask_second[lane]) begin
          masked_second_real[lane] = product[54 * lane +: 27];
          masked_second_imag[lane] = product[54 * lane + 27 +: 27];
        end
      end
    end
  end

  logic [GROUPS-1:0] side_5;
  logic [GROUPS-1:0] side_6;

  always_ff @(posedge combine_clk) begin
    side_5 <= GROUPS'(GROUP_SIDE[4 * step_4 +: 4]);
    side_6 <= side_5;
  end

  // sums of four lanes and of the accumulator rows go through 3:2 compressors to a single
  // carry chain
  function automatic logic [31:0] sum_of_four(input logic [31:0] a, input logic [31:0] b,
                                              input logic [31:0] c, input logic [31:0] d);
    logic [63:0] first;
    logic [63:0] second;
    first = compress(a, b, c);
    second = compress(first[31:0], first[63:32], d);
    return second[31:0] + second[63:32];
  endfunction

  always_ff @(posedge combine_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (GROUP_SPLIT[group]) begin
        first_real[group] <= 29'(sum_of_four(32'(masked_first_real[4 * group]), 32'(masked_first_real[4 * group + 1]),
                                             32'(masked_first_real[4 * group + 2]), 32'(masked_first_real[4 * group + 3])));
        first_imag[group] <= 29'(sum_of_four(32'(masked_first_imag[4 * group]), 32'(masked_first_imag[4 * group + 1]),
                                             32'(masked_first_imag[4 * group + 2]), 32'(masked_first_imag[4 * group + 3])));
        second_real[group] <= 29'(sum_of_four(32'(masked_second_real[4 * group]), 32'(masked_second_real[4 * group + 1]),
                                              32'(masked_second_real[4 * group + 2]), 32'(masked_second_real[4 * group + 3])));
        second_imag[group] <= 29'(sum_of_four(32'(masked_second_imag[4 * group]), 32'(masked_second_imag[4 * group + 1]),
                                              32'(masked_second_imag[4 * group + 2]), 32'(masked_second_imag[4 * group + 3])));
      end else begin
        first_real[group] <= 29'(sum_of_four(32'(masked_first_real[4 * group] | masked_second_real[4 * group]),
                                             32'(masked_first_real[4 * group + 1] | masked_second_real[4 * group + 1]),
                                             32'(masked_first_real[4 * group + 2] | masked_second_real[4 * group + 2]),
                                             32'(masked_first_real[4 * group + 3] | masked_second_real[4 * group + 3])));
        first_imag[group] <= 29'(sum_of_four(32'(masked_first_imag[4 * group] | masked_second_imag[4 * group]),
                                             32'(masked_first_imag[4 * group + 1] | masked_second_imag[4 * group + 1]),
                                             32'(masked_first_imag[4 * group + 2] | masked_second_imag[4 * group + 2]),
                                             32'(masked_first_imag[4 * group + 3] | masked_second_imag[4 * group + 3])));
        second_real[group] <= '0;
        second_imag[group] <= '0;
      end
    end
  end

  // group sums by row
  logic [GROUPS-1:0][28:0] row_first_real;
  logic [GROUPS-1:0][28:0] row_first_imag;
  logic [GROUPS-1:0][28:0] row_second_real;
  logic [GROUPS-1:0][28:0] row_second_imag;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      if (GROUP_SPLIT[group]) begin
        row_first_real[group] = first_real[group];
        row_first_imag[group] = first_imag[group];
        row_second_real[group] = second_real[group];
        row_second_imag[group] = second_imag[group];
      end else begin
        row_first_real[group] = side_6[group] ? '0 : first_real[group];
        row_first_imag[group] = side_6[group] ? '0 : first_imag[group];
        row_second_real[group] = side_6[group] ? first_real[group] : '0;
        row_second_imag[group] = side_6[group] ? first_imag[group] : '0;
      end
    end
  end

  // row accumulation
  logic [3:0]         first_code;
  logic [3:0]         second_code;
  logic               continues;
  logic               ends;
  logic [2:0]         restore_start;
  logic signed [31:0] open_real;
  logic signed [31:0] open_imag;
  logic [11:0]        open_gain;
  logic [7:0]         open_scale;

  logic               row_valid;
  logic [2:0]         row_index;
  logic signed [31:0] row_real;
  logic signed [31:0] row_imag;
  logic [11:0]        row_gain;
  logic [7:0]         row_scale;
  logic [CONTROL_BITS-1:0] row_control;

  // the start values of both rows are chosen a stage ahead, so only the open-row select stays
  // in the accumulator.
  logic [3:0]         first_code_5;
  logic [3:0]         second_code_5;
  logic signed [31:0] first_start_real;
  logic signed [31:0] first_start_imag;
  logic signed [31:0] second_start_real;
  logic signed [31:0] second_start_imag;

  always_ff @(posedge combine_clk) begin
    first_code_5 <= FIRST_ROW[4 * step_4 +: 4];
    second_code_5 <= SECOND_ROW[4 * step_4 +: 4];
  end

  function automatic logic signed [31:0] row_start(input logic [2:0] row, input bit imag);
    if (row[2])
      return imag ? 32'(restore_imag) : 32'(restore_real);
    return 32'($signed(samples[24 * row[1:0] + (imag ? 12 : 0) +: 12])) <<< 12;
  endfunction

  always_ff @(posedge combine_clk) begin
    first_start_real <= row_start(first_code_5[2:0], 1'b0);
    first_start_imag <= row_start(first_code_5[2:0], 1'b1);
    second_start_real <= row_start(second_code_5[2:0], 1'b0);
    second_start_imag <= row_start(second_code_5[2:0], 1'b1);
  end

  always_ff @(posedge combine_clk) begin
    first_code <= FIRST_ROW[4 * step_5 +: 4];
    second_code <= SECOND_ROW[4 * step_5 +: 4];
    continues <= CONTINUES[step_5];
    ends <= ENDS[step_5];
    restore_start <= RESTORE[3 * step_5 +: 3];
  end

  function automatic logic signed [31:0] sum_of_rows(input logic signed [31:0] start,
                                                     input logic [GROUPS-1:0][28:0] groups);
    logic [31:0] rows [GROUPS+1];
    logic [63:0] pair;
    rows[0] = start;
    for (int group = 0; group < GROUPS; group++)
      rows[group + 1] = 32'($signed(groups[group]));
    pair = compress(rows[0], rows[1], rows[2]);
    for (int group = 2; group < GROUPS; group++)
      pair = compress(pair[31:0], pair[63:32], rows[group + 1]);
    return pair[31:0] + pair[63:32];
  endfunction

  logic signed [31:0] total_real;
  logic signed [31:0] total_imag;
  logic signed [31:0] next_real;
  logic signed [31:0] next_imag;

  assign total_real = sum_of_rows(continues ? open_real : first_start_real, row_first_real);
  assign total_imag = sum_of_rows(continues ? open_imag : first_start_imag, row_first_imag);
  assign next_real = sum_of_rows(second_start_real, row_second_real);
  assign next_imag = sum_of_rows(second_start_imag, row_second_imag);

  // open row, kept while the row continues into the next cycle
  logic open_enable;
  logic open_clk;
  logic gain_enable;
  logic gain_clk;

  assign open_enable = valid[6] & (second_code[3] | ~ends) & unit_enable;
  assign gain_enable = valid[6] & restore_start[2] & unit_enable;

  eq_clock_gate open_gate (
    .clk     (clk),
    .enable  (open_enable),
    .scan_en (scan_en),
    .gclk    (open_clk)
  );

  eq_clock_gate gain_gate (
    .clk     (clk),
    .enable  (gain_enable),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge open_clk) begin
    open_real <= second_code[3] ? next_real : total_real;
    open_imag <= second_code[3] ? next_imag : total_imag;
  end

  always_ff @(posedge gain_clk) begin
    open_gain <= restore_gain;
    open_scale <= restore_scale;
  end

  always_ff @(posedge combine_clk) begin
    row_index <= first_code[2:0];
    row_real <= total_real;
    row_imag <= total_imag;
    row_gain <= continues ? open_gain : restore_gain;
    row_scale <= continues ? open_scale : restore_scale;
    row_control <= control[6];
  end

  always_ff @(posedge combine_clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= valid[6] && first_code[3] && ends && (!first_code[2] || control[6][FILTER_BIT]);
  end

  // rounding and saturation
  function automatic logic [13:0] residual_of(input logic signed [31:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 10);
    if (shifted > 22'sd8191)
      return 14'h1fff;
    if (shifted < -22'sd8192)
      return 14'h2000;
    return shifted[13:0];
  endfunction

  function automatic logic [15:0] output_of(input logic signed [31:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 10);
    if (shifted > 22'sd32767)
      return 16'h7fff;
    if (shifted < -22'sd32768)
      return 16'h8000;
    return shifted[15:0];
  endfunction

  // residual window, shifted when the row of stream 0 arrives
  logic [27:0] residual;

  assign residual = row_control[REBUILD_BIT] ? {residual_of(row_imag), residual_of(row_real)} : '0;

  for (genvar j = 0; j < STREAMS; j++) begin : residual_row
    logic residual_enable;
    logic residual_clk;

    assign residual_enable = row_valid & ~row_index[2] & (row_index[1:0] == 2'(j)) & unit_enable;

    eq_clock_gate residual_gate (
      .clk     (clk),
      .enable  (residual_enable),
      .scan_en (scan_en),
      .gclk    (residual_clk)
    );

    always_ff @(posedge residual_clk)
      residual_window[3][28 * j +: 28] <= residual;

    if (j == 0) begin : shift
      always_ff @(posedge residual_clk) begin
        residual_window[0] <= row_control[FIRST_BIT] ? '0 : residual_window[1];
        residual_window[1] <= row_control[FIRST_BIT] ? '0 : residual_window[2];
        residual_window[2] <= row_control[FIRST_BIT] ? '0 : residual_window[3];
      end
    end
  end

  always_ff @(posedge combine_clk) begin
    z_stream <= row_index[1:0];
    z_data <= {output_of(row_imag), output_of(row_real)};
    z_gain <= row_gain;
    z_scale <= row_scale;
    z_mod <= row_control[20:19];
    z_pass <= row_control[18:17];
    z_tag <= row_control[16:9];
    z_last <= row_control[LAST_BIT];
  end

  always_ff @(posedge combine_clk) begin
    if (rst)
      z_valid <= 1'b0;
    else
      z_valid <= row_valid && row_index[2];
  end

endmodule
