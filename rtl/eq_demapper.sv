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

  function automatic logic signed [16:0] fold(input logic signed [16:0] distance,
                                              input logic [14:0] threshold);
    logic signed [16:0] magnitude;
    magnitude = distance[16] ? -distance : distance;
    return magnitude - $signed({2'b00, threshold});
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

  // decision distances for bits 1 and 2
  logic signed [16:0] distance_1 [2][3];
  logic [11:0]        gain_1;
  logic [7:0]         scale_1;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic signed [16:0] first;
      logic signed [16:0] second;
      first = fold(17'($signed(z_data[16 * d +: 16])), {1'b0, z_gain, 2'b00});
      second = fold(first, {2'b00, z_gain, 1'b0});
      distance_1[d][0] <= 17'($signed(z_data[16 * d +: 16]));
      distance_1[d][1] <= first;
      distance_1[d][2] <= second;
    end
    gain_1 <= z_gain;
    scale_1 <= z_scale;
  end

  // bit 3
  logic signed [16:0] distance_2 [2][4];
  logic [7:0]         scale_2;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 3; j++)
        distance_2[d][j] <= distance_1[d][j];
      distance_2[d][3] <= fold(distance_1[d][2], {3'b000, gain_1});
    end
    scale_2 <= scale_1;
  end

  // scaling
  logic signed [25:0] scaled [2][4];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 4; j++)
        scaled[d][j] <= distance_2[d][j] * $signed({1'b0, scale_2});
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
      int          kb;
      stream_field = '0;
      case (control[3][3:2])
        2'd0: kb = 2;
        2'd1: kb = 3;
        default: kb = 4;
      endcase
      for (int d = 0; d < 2; d++) begin
        for (int j = 0; j < 4; j++) begin
          if (j < kb)
            stream_field[6 * (kb * d + j) +: 6] = llr_of(scaled[d][j]);
        end
      end
      x_llr[48 * control[3][1:0] +: 48] <= stream_field;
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
