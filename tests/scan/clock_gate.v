module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
