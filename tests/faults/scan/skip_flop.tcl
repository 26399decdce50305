# the second flop of chain 3 is fed from the chain input, so the first flop drops out and the chain
# shifts one stage short with the opposite polarity
set block [ord::get_db_block]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

set first [lindex [scan_loads [[$block findBTerm "scan_in\[3\]"] getNet]] 0]
set first_flop [$first getInst]
set second [lindex [scan_loads [[$first_flop findITerm QN] getNet]] 0]
set input_net [$first getNet]
$second disconnect
$second connect $input_net
puts "fault: [[$second getInst] getName] now bypasses [$first_flop getName]"
