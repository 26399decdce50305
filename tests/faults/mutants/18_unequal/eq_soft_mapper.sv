module eq_soft_mapper
  import eq_pkg::*;
#(
  parameter bit VARIANCE = 1'b1,
  parameter int STREAMS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         unit_enable,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [1:0]   in_mod,
  input  logic [191:0] in_llr,
  output logic         out_valid,
  output logic [111:0] out_mean,
  output logic [17:0]  out_var
);

  localparam int DIMS = 2 * STREAMS_PER_CYCLE;
  localparam int PHASES = 4 / STREAMS_PER_CYCLE;

  // unit clock
  logic mapper_clk;

  eq_clock_gate mapper_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (mapper_clk)
  );

  // with two streams per cycle a vector is presented in two consecutive cycles, streams 0
  // and 1 first, and the means leave together after the second.
  logic                      phase_in;
  logic [48*STREAMS_PER_CYCLE-1:0] llr_part;

  if (PHASES == 2) begin : two_phases
    always_ff @(posedge mapper_clk) begin
      if (rst)
        phase_in <= 1'b0;
      else if (in_valid)
        phase_in <= !phase_in;
    end

    assign llr_part = phase_in ? in_llr[191:96] : in_llr[95:0];
  end else begin : one_phase
    assign phase_in = 1'b0;
    assign llr_part = in_llr;
  end

  // soft bits
  logic              valid_1;
  logic [1:0]        mod_1;
  logic signed [7:0] sign_bit_1 [DIMS];
  logic signed [7:0] soft_1 [DIMS];
  logic signed [7:0] soft_2 [DIMS];
  logic signed [7:0] soft_3 [DIMS];

  function automatic logic [5:0] llr_at(input logic [48*STREAMS_PER_CYCLE-1:0] llr, input int dim, input int kb,
                                        input int level);
    int position;
    position = kb * (dim % 2) + ((level < kb) ? kb - level : 0);
    return llr[48 * (dim / 2) + 6 * position +: 6];
  endfunction

  always_ff @(posedge mapper_clk) begin
    for (int dim = 0; dim < DIMS; dim++) begin
      case (in_mod)
        2'd0: begin
          sign_bit_1[dim] <= tanh_table(llr_at(llr_part, dim, 2, 2));
          soft_1[dim] <= tanh_table(llr_at(llr_part, dim, 2, 1));
          soft_2[dim] <= 8'sd0;
          soft_3[dim] <= 8'sd0;
        end
        2'd1: begin
          sign_bit_1[dim] <= tanh_table(llr_at(llr_part, dim, 3, 3));
          soft_1[dim] <= tanh_table(llr_at(llr_part, dim, 3, 1));
          soft_2[dim] <= tanh_table(llr_at(llr_part, dim, 3, 2));
          soft_3[dim] <= 8'sd0;
        end
        default: begin
          sign_bit_1[dim] <= tanh_table(llr_at(llr_part, dim, 4, 4));
          soft_1[dim] <= tanh_table(llr_at(llr_part, dim, 4, 1));
          soft_2[dim] <= tanh_table(llr_at(llr_part, dim, 4, 2));
          soft_3[dim] <= tanh_table(llr_at(llr_part, dim, 4, 3));
        end
      endcase
    end
    mod_1 <= in_mod;
  end

  // first two levels
  logic               valid_2;
  logic [1:0]         mod_2;
  logic signed [7:0]  sign_bit_2 [DIMS];
  logic signed [7:0]  soft_3_2 [DIMS];
  logic signed [9:0]  gain_1_2 [DIMS];
  logic signed [10:0] gain_2_2 [DIMS];
  logic signed [11:0] square_1_2 [DIMS];
  logic [12:0]        square_2_2 [DIMS];

  always_ff @(posedge mapper_clk) begin
    for (int dim = 0; dim < DIMS; dim++) begin
      logic signed [9:0]  gain_1;
      logic signed [17:0] product;
      logic signed [9:0]  level;
      logic signed [11:0] square_1;
      gain_1 = 10'sd256 + 10'(soft_1[dim]);
      product = 18'(booth_multiply(soft_2[dim], 16'(gain_1)));
      level = 10'(product >>> 7);
      square_1 = 12'sd640 + (12'(soft_1[dim]) <<< 2);
      gain_1_2[dim] <= gain_1;
      gain_2_2[dim] <= 11'sd512 + 11'(level);
      square_1_2[dim] <= square_1;
      square_2_2[dim] <= 13'(14'sd2048 + (14'(level) <<< 3) + 14'((VARIANCE && dim == 0) ? square_1 ^ 12'd2 : square_1));
      sign_bit_2[dim] <= sign_bit_1[dim];
      soft_3_2[dim] <= soft_3[dim];
    end
    mod_2 <= mod_1;
  end

  // third level and choice by constellation
  logic               valid_3;
  logic [1:0]         mod_3;
  logic signed [7:0]  sign_bit_3 [DIMS];
  logic signed [11:0] gain_3 [DIMS];
  logic signed [15:0] square_3 [DIMS];
  logic               wide_3;
  logic signed [10:0] level_3 [DIMS];

  always_ff @(posedge mapper_clk) begin
    for (int dim = 0; dim < DIMS; dim++) begin
      logic signed [18:0] product;
      logic signed [10:0] level;
      product = 19'(booth_multiply(soft_3_2[dim], 16'(gain_2_2[dim])));
      level = 11'(product >>> 7);
      case (mod_2)
        2'd0: begin
          gain_3[dim] <= 12'(gain_1_2[dim]);
          square_3[dim] <= 16'(square_1_2[dim]);
        end
        2'd1: begin
          gain_3[dim] <= 12'(gain_2_2[dim]);
          square_3[dim] <= 16'(square_2_2[dim]);
        end
        default: begin
          gain_3[dim] <= 12'sd1024 + 12'(level);
          square_3[dim] <= 16'sd8192 + 16'(square_2_2[dim]);
        end
      endcase
      level_3[dim] <= level;
      sign_bit_3[dim] <= sign_bit_2[dim];
    end
    mod_3 <= mod_2;
    wide_3 <= mod_2[1];
  end

  // mean
  logic               valid_4;
  logic signed [11:0] mean_4 [DIMS];
  logic signed [15:0] square_4 [DIMS];
  logic [14*DIMS-1:0] operand_4;

  always_ff @(posedge mapper_clk) begin
    for (int dim = 0; dim < DIMS; dim++) begin
      logic signed [19:0] product;
      logic signed [11:0] mean;
      product = 20'(booth_multiply(sign_bit_3[dim], 16'(gain_3[dim])));
      mean = 12'(product >>> 7);
      mean_4[dim] <= mean;
      square_4[dim] <= wide_3 ? square_3[dim] + (16'(level_3[dim]) <<< 4) : square_3[dim];
      case (mod_3)
        2'd0: operand_4[14 * dim +: 14] <= 14'(mean) <<< 4;
        2'd1: operand_4[14 * dim +: 14] <= 14'(mean) <<< 3;
        default: operand_4[14 * dim +: 14] <= 14'(mean) <<< 2;
      endcase
    end
  end

  // valid chain
  logic phase_1;
  logic phase_2;
  logic phase_3;
  logic phase_4;

  always_ff @(posedge mapper_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge mapper_clk) begin
    phase_1 <= phase_in;
    phase_2 <= phase_1;
    phase_3 <= phase_2;
    phase_4 <= phase_3;
  end

  if (VARIANCE) begin : variance
    logic               valid_5;
    logic               phase_5;
    logic [17:0]        spread_low_5 [DIMS];
    logic [21:0]        spread_high_5 [DIMS];
    logic [15:0]        square_5 [DIMS];
    logic [14*DIMS-1:0] operand_5;
    logic               valid_6;
    logic               phase_6;
    logic [DIMS-1:0][14:0] var_6;
    logic [14*DIMS-1:0] operand_6;

    // q - (m * m >>> 7) is formed as (128 q + 127 - m * m) >>> 7. a negative mean is squared
    // through its one's complement a, as a * a + 2a + 1, which avoids an incrementer. the rows
    // of the square are summed in two halves, and the subtraction of both joins the next
    // stage's compressors as ~x + 1. q is a multiple of 4, so the two +1 terms fold into free
    // low bits of 128 q + 127.
    localparam int SPLIT = 6;

    function automatic logic [31:0] square_row(input logic [10:0] magnitude, input int i);
      logic [31:0] row;
      row = '0;
      if (magnitude[i]) begin
        row[2 * i] = 1'b1;
        for (int j = i + 1; j < 11; j++)
          row[i + j + 1] = magnitude[j];
      end
      return row;
    endfunction

    function automatic logic [31:0] sum_of_rows(input logic [6:0][31:0] rows);
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      logic [63:0] fourth;
      first = compress(rows[0], rows[1], rows[2]);
      second = compress(rows[3], rows[4], rows[5]);
      third = compress(first[31:0], first[63:32], second[31:0]);
      fourth = compress(second[63:32], rows[6], third[31:0]);
      fourth = compress(fourth[31:0], fourth[63:32], third[63:32]);
      return fourth[31:0] + fourth[63:32];
    endfunction

    always_ff @(posedge mapper_clk) begin
      for (int dim = 0; dim < DIMS; dim++) begin
        logic [10:0] magnitude;
        logic [6:0][31:0] low_rows;
        logic [6:0][31:0] high_rows;
        magnitude = mean_4[dim][11] ? ~mean_4[dim][10:0] : mean_4[dim][10:0];
        for (int i = 0; i < 7; i++) begin
          low_rows[i] = '0;
          high_rows[i] = '0;
        end
        for (int i = 0; i < SPLIT; i++)
          low_rows[i] = square_row(magnitude, i);
        if (mean_4[dim][11])
          low_rows[SPLIT] = (32'(magnitude) << 1) | 32'd1;
        for (int i = SPLIT; i < 11; i++)
          high_rows[i - SPLIT] = square_row(magnitude, i);
        spread_low_5[dim] <= 18'(sum_of_rows(low_rows));
        spread_high_5[dim] <= 22'(sum_of_rows(high_rows));
        square_5[dim] <= square_4[dim];
      end
      operand_5 <= operand_4;
      phase_5 <= phase_4;
    end

    always_ff @(posedge mapper_clk) begin
      for (int dim = 0; dim < DIMS; dim++) begin
        logic [63:0]        pair;
        logic signed [24:0] total;
        logic signed [16:0] spread;
        pair = compress(32'({square_5[dim][15:1], 1'b1, 7'd1}), ~32'(spread_low_5[dim]), ~32'(spread_high_5[dim]));
        total = 25'(pair[31:0] + pair[63:32]);
        spread = 17'(total >>> 7);
        var_6[dim] <= spread[16] ? 15'd0 : spread[14:0];
      end
      operand_6 <= operand_5;
      phase_6 <= phase_5;
    end

    always_ff @(posedge mapper_clk) begin
      if (rst) begin
        valid_5 <= 1'b0;
        valid_6 <= 1'b0;
      end else begin
        valid_5 <= valid_4;
        valid_6 <= valid_5;
      end
    end

    // symbol variance sum
    function automatic logic [17:0] variance_sum(input logic [DIMS-1:0][14:0] values, input logic [17:0] carried);
      logic [31:0] rows [9];
      logic [63:0] level [5];
      for (int i = 0; i < 8; i++)
        rows[i] = (i < DIMS) ? 32'(values[i % DIMS]) : '0;
      rows[8] = 32'(carried);
      level[0] = compress(rows[0], rows[1], rows[2]);
      level[1] = compress(rows[3], rows[4], rows[5]);
      level[2] = compress(rows[6], rows[7], rows[8]);
      level[3] = compress(level[0][31:0], level[0][63:32], level[1][31:0]);
      level[4] = compress(level[1][63:32], level[2][31:0], level[2][63:32]);
      level[0] = compress(level[3][31:0], level[3][63:32], level[4][31:0]);
      level[1] = compress(level[0][31:0], level[0][63:32], level[4][63:32]);
      return 18'(level[1][31:0] + level[1][63:32]);
    endfunction

    logic [17:0] part_sum;

    assign part_sum = variance_sum(var_6, 18'd0);

    if (PHASES == 2) begin : halves
      logic         valid_7;
      logic [17:0]  first_sum;
      logic [55:0]  first_mean;
      logic [111:0] operand_7;
      logic [17:0]  sum_7;

      logic first_enable;
      logic first_clk;

      assign first_enable = valid_6 & ~phase_6 & unit_enable;

      eq_clock_gate first_gate (
        .clk     (clk),
        .enable  (first_enable),
        .scan_en (scan_en),
        .gclk    (first_clk)
      );

      always_ff @(posedge first_clk) begin
        first_sum <= part_sum;
        first_mean <= operand_6;
      end

      always_ff @(posedge mapper_clk) begin
        sum_7 <= variance_sum(var_6, first_sum);
        operand_7 <= {operand_6, first_mean};
      end

      always_ff @(posedge mapper_clk) begin
        if (rst)
          valid_7 <= 1'b0;
        else
          valid_7 <= valid_6 && phase_6;
      end

      assign out_valid = valid_7;
      assign out_mean = operand_7;
      assign out_var = sum_7;
    end else begin : whole
      logic         valid_7;
      logic [111:0] operand_7;
      logic [17:0]  sum_7;

      always_ff @(posedge mapper_clk) begin
        sum_7 <= part_sum;
        operand_7 <= operand_6;
      end

      always_ff @(posedge mapper_clk) begin
        if (rst)
          valid_7 <= 1'b0;
        else
          valid_7 <= valid_6;
      end

      assign out_valid = valid_7;
      assign out_mean = operand_7;
      assign out_var = sum_7;
    end
  end else if (PHASES == 2) begin : mean_halves
    logic [14*DIMS-1:0] first_half;
    logic               half_enable;
    logic               half_clk;

    assign half_enable = valid_4 & ~phase_4 & unit_enable;

    eq_clock_gate half_gate (
      .clk     (clk),
      .enable  (half_enable),
      .scan_en (scan_en),
      .gclk    (half_clk)
    );

    always_ff @(posedge half_clk)
      first_half <= operand_4;

    assign out_valid = valid_4 && phase_4;
    assign out_mean = {operand_4, first_half};
    assign out_var = '0;
  end else begin : mean_only
    assign out_valid = valid_4;
    assign out_mean = operand_4;
    assign out_var = '0;
  end

endmodule
