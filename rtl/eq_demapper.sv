module eq_demapper
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         unit_enable,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         z_valid,
  input  logic [1:0]   z_stream,
  input  logic [31:0]  z_data,
  input  logic [11:0]  z_gain,
  input  logic [7:0]   z_scale,
  input  logic [1:0]   z_mod,
  input  logic [7:0]   z_tag,
  input  logic [1:0]   z_pass,
  input  logic         z_last,

  output logic         x_valid,
  output logic [191:0] x_llr,
  output logic [7:0]   x_tag,
  output logic [1:0]   x_pass,
  output logic         x_last
);

  localparam int CONTROL_BITS = 15;

  // unit clock
  logic demapper_clk;

  eq_clock_gate demapper_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (demapper_clk)
  );

  // the scale is applied first, to z and to the gain, because (|D| - c) * s = |D * s| - c * s
  // for s >= 0. that needs three multipliers per stream instead of eight.

  logic                    valid [1:4];
  logic [CONTROL_BITS-1:0] control [1:4];
  logic [CONTROL_BITS-1:0] control_in;

  assign control_in = {z_last, z_pass, z_tag, z_mod, z_stream};

  always_ff @(posedge demapper_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 4; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= z_valid;
      for (int stage = 2; stage <= 4; stage++)
        valid[stage] <= valid[stage - 1];
    end
  end

  always_ff @(posedge demapper_clk) begin
    control[1] <= control_in;
    for (int stage = 2; stage <= 4; stage++)
      control[stage] <= control[stage - 1];
  end

  function automatic logic [31:0] sum_of_three(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [63:0] pair;
    pair = compress(a, b, c);
    return pair[31:0] + pair[63:32];
  endfunction

  function automatic logic [31:0] sum_of_four(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                              input logic [31:0] d);
    logic [63:0] first;
    logic [63:0] second;
    first = compress(a, b, c);
    second = compress(first[31:0], first[63:32], d);
    return second[31:0] + second[63:32];
  endfunction

  // scale products in two halves of the scale
  logic signed [20:0] scaled_high_1 [2];
  logic signed [20:0] scaled_low_1 [2];
  logic               negative_1 [2];
  logic [15:0]        gain_high_1;
  logic [15:0]        gain_low_1;

  always_ff @(posedge demapper_clk) begin
    for (int d = 0; d < 2; d++) begin
      scaled_high_1[d] <= 21'(booth_multiply({4'd0, z_scale[7:4]}, z_data[16 * d +: 16]));
      scaled_low_1[d] <= 21'(booth_multiply({4'd0, z_scale[3:0]}, z_data[16 * d +: 16]));
      negative_1[d] <= z_data[16 * d + 15];
    end
    gain_high_1 <= 16'(booth_multiply({4'd0, z_scale[7:4]}, {4'd0, z_gain}));
    gain_low_1 <= 16'(booth_multiply({4'd0, z_scale[3:0]}, {4'd0, z_gain}));
  end

  // scaled output, its magnitude and the scaled gain
  // the sign of z * s is the sign of z, or the product is zero, so the magnitude is formed in
  // the same adder as the product.
  logic signed [25:0] scaled_2 [2];
  logic signed [25:0] magnitude_2 [2];
  logic signed [25:0] gain_2;

  always_ff @(posedge demapper_clk) begin
    for (int d = 0; d < 2; d++) begin
      logic signed [25:0] high;
      logic signed [25:0] low;
      high = 26'(scaled_high_1[d]) <<< 4;
      low = 26'(scaled_low_1[d]);
      scaled_2[d] <= high + low;
      magnitude_2[d] <= 26'(sum_of_three(32'(high ^ {26{negative_1[d]}}), 32'(low ^ {26{negative_1[d]}}),
                                         32'({negative_1[d], 1'b0})));
    end
    gain_2 <= 26'((20'(gain_high_1) << 4) + 20'(gain_low_1));
  end

  // decision distances for bits 1 and 2
  // |a - 4g| - 2g is a - 6g or 2g - a by the sign of a - 4g, so both bits are formed in one
  // stage without a second carry chain in series.
  logic signed [25:0] distance_3 [2][3];
  logic signed [25:0] gain_3;

  always_ff @(posedge demapper_clk) begin
    for (int d = 0; d < 2; d++) begin
      logic signed [25:0] first;
      first = magnitude_2[d] - (gain_2 <<< 2);
      distance_3[d][0] <= scaled_2[d];
      distance_3[d][1] <= first;
      distance_3[d][2] <= first[25] ? (gain_2 <<< 1) - magnitude_2[d] :
                                      26'(sum_of_four(32'(magnitude_2[d]), ~32'(gain_2 <<< 2),
                                                      ~32'(gain_2 <<< 1), 32'd2));
    end
    gain_3 <= gain_2;
  end

  // bit 3, with -x - g written as ~(x + g - 1) to keep one carry chain
  logic signed [25:0] scaled [2][4];

  always_ff @(posedge demapper_clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 3; j++)
        scaled[d][j] <= distance_3[d][j];
      scaled[d][3] <= distance_3[d][2][25] ? ~26'(sum_of_three(32'(distance_3[d][2]), 32'(gain_3), 32'hffffffff)) :
                                             distance_3[d][2] - gain_3;
    end
  end

  // saturation and bit positions
  function automatic logic [5:0] llr_of(input logic signed [25:0] value);
    logic signed [15:0] shifted;
    shifted = 16'(value >>> 10);
    if (shifted > 16'sd31)
      return 6'd31;
    if (shifted < -16'sd31)
      return 6'h21;
    return shifted[5:0];
  endfunction

  logic [47:0] stream_field;

  always_comb begin
    stream_field = '0;

    // the Yosys front end misreads a field offset that depends on a variable, so each
    // modulation has its own branch with constant offsets
    case (control[4][3:2])
      2'd0: begin
        for (int d = 0; d < 2; d++)
          for (int j = 0; j < 2; j++)
            stream_field[6 * (2 * d + j) +: 6] = llr_of(scaled[d][j]);
      end
      2'd1: begin
        for (int d = 0; d < 2; d++)
          for (int j = 0; j < 3; j++)
            stream_field[6 * (3 * d + j) +: 6] = llr_of(scaled[d][j]);
      end
      default: begin
        for (int d = 0; d < 2; d++)
          for (int j = 0; j < 4; j++)
            stream_field[6 * (4 * d + j) +: 6] = llr_of(scaled[d][j]);
      end
    endcase
  end

  // output field of each stream
  for (genvar k = 0; k < 4; k++) begin : field
    logic field_enable;
    logic field_clk;

    assign field_enable = valid[4] & (control[4][1:0] == 2'(k)) & unit_enable;

    eq_clock_gate field_gate (
      .clk     (clk),
      .enable  (field_enable),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk)
      x_llr[48 * k +: 48] <= stream_field;
  end

  always_ff @(posedge demapper_clk) begin
    x_tag <= control[4][11:4];
    x_pass <= control[4][13:12];
    x_last <= control[4][14];
  end

  always_ff @(posedge demapper_clk) begin
    if (rst)
      x_valid <= 1'b0;
    else
      x_valid <= valid[4] && control[4][1:0] == 2'd3;
  end

endmodule
