`timescale 1ns/1ps

module power_top;

  real   start_ns;
  real   end_ns;
  string saif;

  plumbago_eq_tb bench ();

  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("power_saif=%s", saif)) begin
      #(start_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("POWER WINDOW %0.1f %0.1f", start_ns, end_ns);
      // the run stops at the end of the window, since nothing after it is needed
      $finish;
    end
  end

  final
    $display("POWER END %0.3f", $realtime);

endmodule
