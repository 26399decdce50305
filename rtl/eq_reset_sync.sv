module eq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : synced;

endmodule
