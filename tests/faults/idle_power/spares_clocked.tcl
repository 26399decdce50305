# the spare flops are clocked by core_clk and toggle through their own QN, which adds idle power and
# changes no output. Holding the clock gates open no longer serves, because from release 2.0 an open
# gate loads its registers in place of a hold multiplexer and the bench fails first.
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]

set toggled 0
foreach inst [$block getInsts] {
  if {![string match spare_*_SDFHx1_* [$inst getName]]} continue
  set toggle [odb::dbNet_create $block fault_toggle_$toggled]
  foreach pin {CLK D} {
    [$inst findITerm $pin] disconnect
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $toggle
  [$inst findITerm D] connect $toggle
  incr toggled
}
if {$toggled == 0} {
  error "fault: no spare flop found"
}
puts "fault: $toggled spare flops toggle on core_clk"
