module eq_demapper (
  input  logic         clk,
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

  // the scale is applied first, to z and to the gain, because (|D| - c) * s = |D * s| - c * s
  // for s >= 0. that needs three multipliers per stream instead of eight.
  function automatic logic signed [25:0] fold(input logic signed [25:0] distance,
                                              input logic signed [25:0] threshold);
    logic signed [25:0] magnitude;
    magnitude = distance[25] ? -distance : distance;
    return magnitude - threshold;
  endfunction

  logic                    valid [1:3];
  logic [CONTROL_BITS-1:0] control [1:3];
  logic [CONTROL_BITS-1:0] control_in;

  assign control_in = {z_last, z_pass, z_tag, z_mod, z_stream};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 3; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= z_valid;
      valid[2] <= valid[1];
      valid[3] <= valid[2];
    end
  end

  always_ff @(posedge clk) begin
    control[1] <= control_in;
    control[2] <= control[1];
    control[3] <= control[2];
  end

  // scaled output and gain
  logic signed [25:0] scaled_1 [2];
  logic signed [25:0] gain_1;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++)
      scaled_1[d] <= $signed(z_data[16 * d +: 16]) * $signed({1'b0, z_scale});
    gain_1 <= $signed({1'b0, z_gain}) * $signed({1'b0, z_scale});
  end

  // decision distances for bits 1 and 2
  logic signed [25:0] distance_2 [2][3];
  logic signed [25:0] gain_2;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic signed [25:0] first;
      first = fold(scaled_1[d], gain_1 <<< 2);
      distance_2[d][0] <= scaled_1[d];
      distance_2[d][1] <= first;
      distance_2[d][2] <= fold(first, gain_1 <<< 1);
    end
    gain_2 <= gain_1;
  end

  // bit 3
  logic signed [25:0] scaled [2][4];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 3; j++)
        scaled[d][j] <= distance_2[d][j];
      scaled[d][3] <= fold(distance_2[d][2], gain_2);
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

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      logic [47:0] stream_field;
      stream_field = '0;

      // the Yosys front end misreads a field offset that depends on a variable, so each
      // modulation has its own branch with constant offsets
      case (control[3][3:2])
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
      for (int k = 0; k < 4; k++) begin
        if (control[3][1:0] == 2'(k))
          x_llr[48 * k +: 48] <= stream_field;
      end
    end
    x_tag <= control[3][11:4];
    x_pass <= control[3][13:12];
    x_last <= control[3][14];
  end

  always_ff @(posedge clk) begin
    if (rst)
      x_valid <= 1'b0;
    else
      x_valid <= valid[3] && control[3][1:0] == 2'd3;
  end

endmodule
