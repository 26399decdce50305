# clock arrivals at the SRAM clock pins, for the ECO stage and its report
# a lead is the mean clock arrival at the core_clk registers less the arrival at the SRAM's clock pin, on
# the latest arrival over the corners loaded
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc pin_arrival {inst pin_name} {
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

# lead of each SRAM clock pin over the mean clock arrival at the registers
proc sram_leads {} {
  # the arrivals are read from the timer's graph, which a path search brings up to date after edits
  find_timing_paths -path_delay max -group_path_count 1
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival] * 1e12}]
    incr count
  }
  if {!$count} { error "no register clock pin has an arrival" }
  set register_mean [expr {$total / $count}]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [pin_arrival $inst clk]
    if {$arrival eq ""} { error "SRAM clock [$inst getName] has no arrival" }
    dict set leads [$inst getName] [expr {$register_mean - $arrival}]
  }
  return $leads
}
