# Clock buffers from SLVT to LVT, sourced by flow/recover.tcl after the leakage passes.
#
# The clock network runs at full rate and is all SLVT (routed R12: 1,172 cells, 5.39 mW of the 27.40 mW of
# cell power over the workload run in sign-off S22). Swapped on routed R10, the 404 BUFx16f of the tree saved
# 0.60 mW over the workload run and 0.36 mW in the idle window, and kept every clock target of the clock
# check (record X2). Every SLVT BUFx16f and BUFx12f of the clock network is moved to LVT here; a flavour swap
# keeps footprint and pins, so the routing stands.
#
# A slower buffer delays every sink below it, so a path whose launch lies below a swapped buffer loses setup
# and one whose capture lies below it loses hold. After the swap every endpoint under a floor gives back the
# routed master of each swapped buffer above its launch or capture register, and the check repeats. If a
# floor is still missed after ten rounds, every swap of this step is undone. The clock check of the project
# then reads the insertion, skew and SRAM leads on the final database.
#
# Uses the session of flow/recover.tcl: block, db, summary, setup_floor, hold_floor, original, worst_slack,
# report_state.

# the clock network, traced from the clock ports through buffers, inverters and clock gates (their clock
# pin only); parent maps each cell and sink below a clock cell to that cell
proc clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]
}
set clock_parent {}
set clock_cells {}
set frontier {}
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_vt: no connected $port port" }
  lappend frontier [list [$bterm getNet] ""]
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$above ne ""} { dict set clock_parent $name $above }
      set master [$inst getMaster]
      if {[$master isBlock] || ![clock_cell $master]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[lsearch -exact $clock_cells $name] >= 0} continue
      lappend clock_cells $name
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] $name] }
      }
    }
  }
  set frontier $next
}

proc clock_ancestors {name} {
  set list {}
  while {[dict exists $::clock_parent $name]} {
    set name [dict get $::clock_parent $name]
    lappend list $name
  }
  return $list
}

set clock_batch {}
foreach name $clock_cells {
  set master [[$block findInst $name] getMaster]
  if {[regexp {^BUFx(16f|12f)_ASAP7_75t_SL$} [$master getName]]} { dict set clock_batch $name [$master getName] }
}
puts $summary "clock network: [llength $clock_cells] cells, [dict size $clock_batch] SLVT BUFx16f and BUFx12f"
dict for {name master} $clock_batch {
  [$block findInst $name] swapMaster [$db findMaster [regsub {_SL$} $master {_L}]]
}
report_state "clock LVT"

# the register or macro at each end of a path, by instance name, or "" for a port
proc path_end_insts {end} {
  set pins [[$end path] pins]
  set names {}
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {[catch {get_full_name [get_cells -of_objects $pin]} name]} { set name "" }
    lappend names $name
  }
  return $names
}
proc db_name {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

set clock_undone 0
set failing 1
for {set round 1} {$round <= 10 && $failing} {incr round} {
  set failing 0
  foreach side {max min} scene {SS {SS FF}} floor [list $setup_floor $hold_floor] {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
        -group_path_count 100000 -endpoint_path_count 1] {
      set failing 1
      foreach name [path_end_insts $end] {
        if {$name eq ""} continue
        foreach cell [clock_ancestors [db_name $name]] {
          if {![dict exists $clock_batch $cell]} continue
          [$block findInst $cell] swapMaster [$db findMaster [dict get $clock_batch $cell]]
          dict unset clock_batch $cell
          incr clock_undone
        }
      }
    }
  }
  if {$failing} { report_state "clock undo $round" }
}
if {$failing || [worst_slack max SS] < $setup_floor || [worst_slack min {SS FF}] < $hold_floor} {
  dict for {name master} $clock_batch {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  incr clock_undone [dict size $clock_batch]
  set clock_batch {}
}
puts $summary "clock buffers to LVT: [dict size $clock_batch] kept, $clock_undone undone"
report_state "clock kept"

# SRAM clock leads
# the specification wants each SRAM clock pin 40 to 80 ps ahead of the mean core_clk register arrival at SS.
# LVT buffers above the registers move that mean later, and on routed R12 the swap above took three SRAM
# leads to 80.1 to 82.6 ps (clock check on the trial database). An SRAM whose lead exceeds 78 ps has the
# buffers that clock it alone (its own chain below the last shared buffer) moved one flavour slower, the one
# nearest the pin first, until the lead is 78 ps or less. If a lead is still outside 41 to 79 ps, or a
# floor is missed, every swap of this step is undone.
# the arrival queries below do not bring the timing up to date after a swap themselves, so the callers
# run sta::find_timing first
proc late_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} { return "" }
  if {$clock ne "core_clk" || $mark ne "^"} { return "" }
  return [expr {([$path arrival] - [[sta::find_clock core_clk] time rise]) * 1e12}]
}
set sram_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [db_name [get_full_name [$pin instance]]]]
  if {$inst eq "NULL"} { error "clock_vt: no instance for [get_full_name $pin]" }
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend register_pins $pin
  }
}
proc register_mean_ps {} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $::register_pins {
    set time [late_arrival_ps $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} { error "clock_vt: no core_clk register arrival" }
  return [expr {$sum / $count}]
}
proc sram_lead_ps {pin mean} {
  sta::find_timing
  set time [late_arrival_ps $pin]
  if {$time eq ""} { error "clock_vt: [get_full_name $pin] has no core_clk arrival" }
  return [expr {$mean - $time}]
}
# the clock cells that clock one sink alone, nearest the sink first
set clock_children {}
dict for {child parent} $clock_parent { dict lappend clock_children $parent $child }
proc own_chain {name} {
  set chain {}
  while {[dict exists $::clock_parent $name]} {
    set parent [dict get $::clock_parent $name]
    if {[llength [dict get $::clock_children $parent]] != 1} break
    lappend chain $parent
    set name $parent
  }
  return $chain
}

set register_mean [register_mean_ps]
puts $summary [format "core_clk register mean %.1f ps, %d registers, %d SRAM clock pins" $register_mean \
  [llength $register_pins] [llength $sram_pins]]
set sram_swaps {}
set lead_ok 1
foreach pin $sram_pins {
  set sram [db_name [get_full_name [$pin instance]]]
  set lead [sram_lead_ps $pin $register_mean]
  set before $lead
  foreach cell [own_chain $sram] {
    while {$lead > 78.0} {
      set inst [$block findInst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(SL|L)$} $master]} break
      if {![dict exists $sram_swaps $cell]} { dict set sram_swaps $cell $master }
      $inst swapMaster [$db findMaster [next_flavour $master]]
      set lead [sram_lead_ps $pin $register_mean]
    }
  }
  puts $summary [format "SRAM %s lead %.1f ps, after its own chain %.1f ps" $sram $before $lead]
  if {$lead > 79.0 || $lead < 41.0} { set lead_ok 0 }
}
set floors_ok [expr {[worst_slack max SS] >= $setup_floor && [worst_slack min {SS FF}] >= $hold_floor}]
if {!$lead_ok || !$floors_ok} {
  dict for {name master} [dict merge $sram_swaps $clock_batch] {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  puts $summary "clock buffers to LVT undone whole: SRAM leads in range $lead_ok, floors kept $floors_ok"
  set clock_batch {}
  set sram_swaps {}
}
# routed masters for the slew and capacitance guard; a buffer in both sets was SLVT when routed
dict for {name master} [dict merge $sram_swaps $clock_batch] {
  if {![dict exists $original $name]} { dict set original $name $master }
}
puts $summary "SRAM clock chains: [dict size $sram_swaps] cells moved one or more flavours slower"
report_state "SRAM leads"
