module eq_lane (
  input  logic        clk,
  input  logic        unit_enable,
  input  logic        coef_load,
  input  logic        operand_load,
  input  logic        scan_en,
  input  logic [23:0] coef,
  input  logic [27:0] operand,
  output logic [53:0] product
);

  // unit clock
  logic lane_clk;

  eq_clock_gate lane_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // operand registers
  // both hold in cycles whose product is discarded, so that the multiplier does not switch.
  // the coefficient register loads straight from the bank select after every read, and its
  // gate carries the enable, so that the word meets its one-cycle budget.
  logic [11:0] coef_real;
  logic [11:0] coef_imag;
  logic [13:0] operand_real;
  logic [13:0] operand_imag;
  logic        coef_clk;
  logic        operand_clk;

  eq_clock_gate coef_gate (
    .clk     (clk),
    .enable  (coef_load),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  eq_clock_gate operand_gate (
    .clk     (clk),
    .enable  (operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_real <= coef[11:0];
    coef_imag <= coef[23:12];
  end

  always_ff @(posedge operand_clk) begin
    operand_real <= operand[13:0];
    operand_imag <= operand[27:14];
  end

  // radix-4 Booth rows of coefficient times operand, weight 4^digit
  // each row keeps 15 bits with its sign bit inverted. the constant that this leaves is added
  // once per sum, and the +1 of a negated row sits in a free low bit of the next row.
  localparam int WIDTH = 27;
  localparam int DIGITS = 6;

  function automatic logic [WIDTH*DIGITS-1:0] booth_rows(input logic [11:0] multiplier,
                                                         input logic [13:0] multiplicand,
                                                         input bit negate);
    logic [WIDTH*DIGITS-1:0] rows;
    logic [14:0]             single;
    logic [14:0]             double;
    rows = '0;
    single = {multiplicand[13], multiplicand};
    double = {multiplicand, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic        high;
      logic        middle;
      logic        low;
      logic        negative;
      logic [14:0] selected;
      logic [14:0] bits;
      high = multiplier[2 * digit + 1];
      middle = multiplier[2 * digit];
      low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
      negative = high ^ negate;
      if (middle ^ low)
        selected = single;
      else if (high != middle)
        selected = double;
      else
        selected = '0;
      bits = negative ? ~selected : selected;
      bits[14] = ~bits[14];
      rows[WIDTH * digit + 2 * digit +: 15] = bits;
      if (digit > 0)
        rows[WIDTH * digit + 2 * digit - 2] = (multiplier[2 * digit - 1] ^ negate);
    end
    return rows;
  endfunction

  // +1 of the last row of each product, and the constant of the inverted sign bits
  function automatic logic [WIDTH-1:0] correction(input logic first, input logic second);
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      value = value - (WIDTH'(2) << (14 + 2 * digit));
    value[10] = first ^ second;
    value[11] = first & second;
    return value;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // 13 rows to 4 in three levels of 3:2 compression
  function automatic logic [4*WIDTH-1:0] reduce(input logic [WIDTH*DIGITS-1:0] first_rows,
                                                input logic [WIDTH*DIGITS-1:0] second_rows,
                                                input logic [WIDTH-1:0] constant);
    logic [WIDTH-1:0]   level_0 [13];
    logic [WIDTH-1:0]   level_1 [9];
    logic [WIDTH-1:0]   level_2 [6];
    logic [2*WIDTH-1:0] pair;
    for (int digit = 0; digit < DIGITS; digit++) begin
      level_0[digit] = first_rows[WIDTH * digit +: WIDTH];
      level_0[DIGITS + digit] = second_rows[WIDTH * digit +: WIDTH];
    end
    level_0[12] = constant;
    for (int group = 0; group < 4; group++) begin
      pair = compress(level_0[3 * group], level_0[3 * group + 1], level_0[3 * group + 2]);
      level_1[2 * group] = pair[WIDTH-1:0];
      level_1[2 * group + 1] = pair[2*WIDTH-1:WIDTH];
    end
    level_1[8] = level_0[12];
    for (int group = 0; group < 3; group++) begin
      pair = compress(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group] = pair[WIDTH-1:0];
      level_2[2 * group + 1] = pair[2*WIDTH-1:WIDTH];
    end
    pair = compress(level_2[0], level_2[1], level_2[2]);
    reduce[WIDTH-1:0] = pair[WIDTH-1:0];
    reduce[2*WIDTH-1:WIDTH] = pair[2*WIDTH-1:WIDTH];
    pair = compress(level_2[3], level_2[4], level_2[5]);
    reduce[3*WIDTH-1:2*WIDTH] = pair[WIDTH-1:0];
    reduce[4*WIDTH-1:3*WIDTH] = pair[2*WIDTH-1:WIDTH];
  endfunction

  // real part cr*or - ci*oi, imaginary part cr*oi + ci*or, four rows each
  logic [4*WIDTH-1:0] real_rows;
  logic [4*WIDTH-1:0] imag_rows;

  always_ff @(posedge lane_clk) begin
    real_rows <= reduce(booth_rows(coef_real, operand_real, 1'b0),
                        booth_rows(coef_imag, operand_imag, 1'b1),
                        correction(coef_real[11], ~coef_imag[11]));
    imag_rows <= reduce(booth_rows(coef_real, operand_imag, 1'b0),
                        booth_rows(coef_imag, operand_real, 1'b0),
                        correction(coef_real[11], coef_imag[11]));
  end

  // four rows to two, then the carry chain in a stage of its own
  logic [2*WIDTH-1:0] real_pair;
  logic [2*WIDTH-1:0] imag_pair;

  function automatic logic [2*WIDTH-1:0] pair_of(input logic [4*WIDTH-1:0] rows);
    logic [2*WIDTH-1:0] first;
    first = compress(rows[0 +: WIDTH], rows[WIDTH +: WIDTH], rows[2*WIDTH +: WIDTH]);
    return compress(first[0 +: WIDTH], first[WIDTH +: WIDTH], rows[3*WIDTH +: WIDTH]);
  endfunction

  always_ff @(posedge lane_clk) begin
    real_pair <= pair_of(real_rows);
    imag_pair <= pair_of(imag_rows);
  end

  logic [WIDTH-1:0] product_real;
  logic [WIDTH-1:0] product_imag;

  always_ff @(posedge lane_clk) begin
    product_real <= real_pair[0 +: WIDTH] + real_pair[WIDTH +: WIDTH];
    product_imag <= imag_pair[0 +: WIDTH] + imag_pair[WIDTH +: WIDTH];
  end

  assign product = {product_imag, product_real};

endmodule
