// Two-way select for a select signal that arrives late in the cycle.
//
// Both words are complete before the select arrives, so each output bit is one
// multiplexer behind the select. Synthesis keeps this module apart until the
// logic is mapped (keep_hierarchy), so that no logic of the words is folded in
// behind the select, and flattens it afterwards.
(* keep_hierarchy *)
module eq_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] out
);

  assign out = sel ? when_high : when_low;

endmodule
