set timing_mode shift
source $::env(FLOW_DIR)/timing_session.tcl
set corner [lindex $timing_corners 0]

# scan_en as a timed input
# both modes hold scan_en constant, so neither times it. Here it is released and launched at time 0 of
# either shift clock, through the same driving cell as every other input, so that the flops of each domain
# see a launch from their own clock.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock fabric_clk -add_delay [get_ports scan_en]
# the launch from the other clock would be timed as a crossing, against a bound without clock latency, so
# it is cut here and every enable pin is judged from its own clock
set_false_path -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# buffers between the port and the enable pins
set levels 0
set buffers 0
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      incr buffers
      lappend next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength $next]} { incr levels }
  set nets $next
}
puts "scan_en_arrival: $buffers buffers on scan_en, $levels levels from the port to the deepest enable pin"

# arrivals at the enable pins
set rows {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $cell]} {
    set kind flop
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } else {
    set kind other
  }
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  lappend rows [list $kind [get_full_name $pin] $late $early [get_property $pin slack_max] [get_property $pin slack_min]]
}
if {![llength [lsearch -all -index 0 $rows flop]]} {
  error "scan_en_arrival: scan_en reaches no scan flop"
}

foreach kind {flop gate other} {
  set pins [lsearch -all -inline -index 0 $rows $kind]
  if {![llength $pins]} continue
  set latest [lindex [lsort -real -decreasing -index 2 $pins] 0]
  set earliest [lindex [lsort -real -index 3 $pins] 0]
  puts [format "scan_en_arrival: %s, %d %s pins, latest %.1f ps at %s, earliest %.1f ps at %s" $corner [llength $pins] \
    [dict get {flop "scan flop SE" gate "clock gate SE" other other} $kind] \
    [lindex $latest 2] [lindex $latest 1] [lindex $earliest 3] [lindex $earliest 1]]
  if {$kind eq "flop"} {
    set latest_pin [lindex $latest 1]
    set earliest_pin [lindex $earliest 1]
  }
}

# window around a capture edge
# a change launched at a clock edge meets setup at every enable pin when it comes period minus the worst
# setup slack before the capture edge, and meets hold when it comes no earlier than the worst negative
# hold slack after the launch edge
set period [get_property [get_clocks core_clk] period]
set setup_slack [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 4 }]]
set hold_slack [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 5 }]]
puts [format "scan_en_arrival: %s, settled %.1f ps before a capture edge for setup, unchanged %.1f ps after an edge for hold" \
  $corner [expr {$period - $setup_slack}] [expr {max(0.0, -$hold_slack)}]]

# the two paths in full
report_checks -to [get_pins $latest_pin] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to [get_pins $earliest_pin] -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
