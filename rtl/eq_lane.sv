module eq_lane (
  input  logic        clk,
  input  logic [23:0] coef,
  input  logic [27:0] operand,
  output logic [53:0] product
);

  // operand registers
  // The coefficient register loads in every cycle, straight from the bank select, so that the
  // word meets its one-cycle budget.
  logic signed [11:0] coef_real;
  logic signed [11:0] coef_imag;
  logic signed [13:0] operand_real;
  logic signed [13:0] operand_imag;

  always_ff @(posedge clk) begin
    coef_real <= coef[11:0];
    coef_imag <= coef[23:12];
    operand_real <= operand[13:0];
    operand_imag <= operand[27:14];
  end

  // partial products, operand split at bit 7
  // Each product is registered on its own, so that the first stage holds a 12 by 7 multiply
  // and the second a four-input add.
  logic signed [6:0]  real_high;
  logic signed [7:0]  real_low;
  logic signed [6:0]  imag_high;
  logic signed [7:0]  imag_low;
  logic signed [18:0] partial [8];

  assign real_high = operand_real[13:7];
  assign real_low = $signed({1'b0, operand_real[6:0]});
  assign imag_high = operand_imag[13:7];
  assign imag_low = $signed({1'b0, operand_imag[6:0]});

  always_ff @(posedge clk) begin
    partial[0] <= coef_real * real_high;
    partial[1] <= coef_imag * imag_high;
    partial[2] <= coef_real * real_low;
    partial[3] <= coef_imag * imag_low;
    partial[4] <= coef_real * imag_high;
    partial[5] <= coef_imag * real_high;
    partial[6] <= coef_real * imag_low;
    partial[7] <= coef_imag * real_low;
  end

  // exact 27-bit result
  logic signed [26:0] product_real;
  logic signed [26:0] product_imag;

  always_ff @(posedge clk) begin
    product_real <= (27'(partial[0]) <<< 7) - (27'(partial[1]) <<< 7) + 27'(partial[2]) - 27'(partial[3]);
    product_imag <= (27'(partial[4]) <<< 7) + (27'(partial[5]) <<< 7) + 27'(partial[6]) + 27'(partial[7]);
  end

  assign product = {product_imag, product_real};

endmodule
