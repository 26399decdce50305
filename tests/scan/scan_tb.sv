`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;

  logic        clock = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  int          cycles = 0;

  always #(PERIOD / 2) clock = ~clock;

  // shift mode: both clocks in phase at 100 MHz, resets released, functional inputs idle
  plumbago_eq dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_data      (96'd0),
    .smp_last      (1'b0),
    .pri_valid     (1'b0),
    .pri_ready     (),
    .pri_llr       (192'd0),
    .pri_tag       (8'd0),
    .pri_last      (1'b0),
    .ext_valid     (),
    .ext_ready     (1'b0),
    .ext_llr       (),
    .ext_tag       (),
    .ext_pass      (),
    .ext_last      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan_out moves only at rising edges, so for a chain of N flops the line of cycle t
  // shows the input of cycle t - N
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN ERROR no +cycles given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = 16'($urandom);
      $display("SHIFT %0d %04h %04h", cycle, scan_in, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
