module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // the latch is kept public so that Verilator's gate optimization leaves it a variable of its own.
  // Folded into the gated clock, it stops a traced build of Verilator 5.046 with an internal error
  // (V3Localize.cpp:210, AstVarRef not under function).
  reg open /* verilator public_flat */;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
