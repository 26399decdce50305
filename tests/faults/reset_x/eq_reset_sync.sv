module eq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic synced;

  // the reset input is lost, so every flop behind the synchronizer keeps its unknown start
  always_ff @(posedge clk) begin
    meta <= 1'b1;
    synced <= meta;
  end

  assign rst_out_n = scan_mode ? rst_in_n : synced;

endmodule
