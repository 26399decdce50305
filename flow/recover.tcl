set timing_db $::env(STAGE_DIR)/eco.odb
set timing_spef $::env(STAGE_DIR)/eco.spef
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $::env(STAGE_DIR)/recover_summary.rpt w]

proc worst_slack {side scene} {
  set worst 1.0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [expr {$worst * 1e12}]
}

# leakage of the standard cells at SS, without the SRAM macros
proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner SS
  set text [sta::redirect_string_end]
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      error "recover: no $group row in report_power"
    }
    set leakage [expr {$leakage + $value}]
  }
  return [expr {$leakage * 1e3}]
}

proc vt_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
  }
  return $counts
}

proc report_state {label} {
  set line [format "%-12s setup SS %6.1f ps  hold SS %6.1f ps  hold FF %6.1f ps  leakage SS %7.3f mW" $label \
    [worst_slack max SS] [worst_slack min SS] [worst_slack min FF] [leakage_mw]]
  dict for {flavour count} [vt_counts] { append line "  $flavour $count" }
  puts $::summary $line
  flush $::summary
  puts $line
}

report_state routed

# margin repair
# endpoints under release 1.1's margins, +12.6 ps of setup at SS and +6.7 ps of hold, get the cells of
# their worst path moved by one flavour: faster for setup where hold through the cell keeps 15 ps, slower
# for hold where setup through it keeps 40 ps. A flavour swap keeps footprint and pins, so the routing
# stands.
proc next_flavour {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next]} { return $next }
  regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next
  return $next
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc output_slack {inst side} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {$value ne "" && $value ne "INF"} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

# the database keeps the brackets of a register's name escaped, so a name from the timer that is not found
# as it stands is looked up with them escaped; without that the registers never joined a path's cells
proc path_insts {end} {
  set insts {}
  foreach pin [[$end path] pins] {
    if {[catch {get_full_name [get_cells -of_objects $pin]} name] || $name eq ""} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst ne "NULL"} { dict set insts $name $inst }
  }
  return [dict values $insts]
}

# registers on such a path may move to a faster flavour too, where the paths from their output keep 15 ps of
# hold, as for the gates: in build R12 the two worst endpoints after the ECO (+3.8 and +4.2 ps) started at RVT flops whose
# clock-to-output took 93 and 101 ps, with every gate between already SLVT, and the ECO's repair, which
# leaves flops alone, had stalled near +5.5 ps over its last three rounds. Hold into a swapped register is
# read again in the next round, like every other hold path.
proc register_swappable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^SDFH.*_ASAP7_75t_(L|R)$} [$master getName]]} { return 0 }
  return 1
}

# the paths are read whole before any swap, because a swap rebuilds the timing graph under them
set margin_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set faster {}
  foreach end [find_timing_paths -path_delay max -scenes SS -slack_max 12.6 -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach inst [path_insts $end] { dict set faster [$inst getName] $inst }
  }
  set slower {}
  foreach end [find_timing_paths -path_delay min -scenes {SS FF} -slack_max 6.7 -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach inst [path_insts $end] { dict set slower [$inst getName] $inst }
  }
  set moves {}
  dict for {inst_name inst} $faster {
    set name [[$inst getMaster] getName]
    if {[register_swappable $inst]} {
      if {[output_slack $inst min] < 15.0} continue
    } elseif {![swappable $inst] || [output_slack $inst min] < 15.0} continue
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} next] || [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} next]} {
      dict set moves $inst_name [list $inst $next]
    }
  }
  dict for {inst_name inst} $slower {
    set name [[$inst getMaster] getName]
    if {[dict exists $moves $inst_name] || ![swappable $inst] || [output_slack $inst max] < 40.0} continue
    if {[string match *_ASAP7_75t_R $name]} continue
    dict set moves $inst_name [list $inst [next_flavour $name]]
  }
  dict for {inst_name move} $moves {
    lassign $move inst next
    $inst swapMaster [$db findMaster $next]
  }
  incr margin_swaps [dict size $moves]
  report_state "margin $round"
  if {![dict size $moves]} break
}
puts $summary "margin repair: $margin_swaps swaps"

# floors
# a path may give up slack down to the margins that release 1.1 signed off with, and never below its own
# starting slack where that was less
set setup_floor [expr {min(12.6, [worst_slack max SS])}]
set hold_floor [expr {min(6.7, [worst_slack min SS], [worst_slack min FF])}]
puts $summary [format "floors: setup %.1f ps at SS, hold %.1f ps" $setup_floor $hold_floor]

# routed masters of the cells that this stage swaps, for the slew and capacitance guard
set original {}

# clock buffers to LVT, judged against the floors
source $::env(FLOW_DIR)/clock_vt.tcl

# candidates
# clock network cells, sequential cells, macros and dont_touch cells keep their masters, so that the tree,
# the setup and hold times of the registers and the scan enable tree stay as signed off
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} continue
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
  set outputs {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$clocked || ![llength $outputs]} continue
  lappend candidates [list $inst $outputs]
}
puts $summary "candidates [llength $candidates]"

proc slack_through {outputs} {
  set slack 1e30
  foreach pin $outputs {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

# endpoints below a floor, each with the cells on its worst path
proc failing_paths {} {
  set paths {}
  foreach side {max min} scene {SS {SS FF}} floor [list $::setup_floor $::hold_floor] {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
        -group_path_count 100000 -endpoint_path_count 1] {
      # the loads beside the path count too, because a swap changes the load on the path's drivers
      set cells {}
      foreach pin [[$end path] pins] {
        if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
        dict set cells $name 1
        if {[catch {get_pins -of_objects [get_nets -of_objects $pin]} loads]} continue
        foreach load $loads { dict set cells [get_full_name [get_cells -of_objects $load]] 1 }
      }
      lappend paths [dict keys $cells]
    }
  }
  return $paths
}

# vt swaps by slack
# each pass lowers every candidate whose worst path keeps more than the pass threshold at SS by one flavour.
# A pass's swaps that lie on a path that ends below a floor are undone, and the check repeats. A pass that
# still misses a floor after ten rounds is undone whole, which restores the timing that the previous pass
# left, because a swap also changes the load on its driver and so the paths beside it.
set swapped {SL 0 L 0}
foreach threshold {300 300 150 100 60 40} {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate inst outputs
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $name]} continue
    if {[slack_through $outputs] < $threshold} continue
    dict set batch [$inst getName] $name
  }
  dict for {inst_name name} $batch {
    [$block findInst $inst_name] swapMaster [$db findMaster [next_flavour $name]]
  }
  set undone 0
  set failing 1
  for {set round 1} {$round <= 10 && $failing} {incr round} {
    set failing 0
    foreach cells [failing_paths] {
      foreach cell $cells {
        if {![dict exists $batch $cell]} continue
        [$block findInst $cell] swapMaster [$db findMaster [dict get $batch $cell]]
        dict unset batch $cell
        incr undone
        set failing 1
      }
    }
  }
  if {$failing || [worst_slack max SS] < $setup_floor || [worst_slack min {SS FF}] < $hold_floor} {
    dict for {inst_name name} $batch {
      [$block findInst $inst_name] swapMaster [$db findMaster $name]
    }
    incr undone [dict size $batch]
    set batch {}
  }
  dict for {inst_name name} $batch {
    dict incr swapped [regsub {^.*_ASAP7_75t_} $name {}]
    if {![dict exists $original $inst_name]} { dict set original $inst_name $name }
  }
  puts $summary [format "pass %3d ps: %d swapped, %d undone" $threshold [dict size $batch] $undone]
  report_state "pass $threshold"
}
puts $summary "swapped from SLVT [dict get $swapped SL], from LVT [dict get $swapped L]"

# slew and capacitance guard
# a slower flavour drives a slower edge, and in build R12 a BUFx5 taken to RVT left 20 pins up to 4.7 ps
# over the kit's 320 ps slew limit at SS, which sign-off's electrical check found. Each driver of a net
# with a pin over its slew or capacitance limit that this stage swapped gets its routed master back, until
# none is left; a violation on a net whose driver it did not swap stops the stage.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  set flagged 0
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    incr flagged
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  if {$flagged != [llength $pins]} { error "recover: [expr {$flagged - [llength $pins]}] limit lines not read" }
  return $pins
}
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
set restored 0
for {set round 1} {$round <= 10} {incr round} {
  set drivers {}
  foreach pin_name [limit_violators] {
    set pin [get_pins $pin_name]
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[get_property $pin direction] eq "output"} { set driver_pins $pin }
    foreach driver_pin $driver_pins {
      dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] $pin_name
    }
  }
  if {![dict size $drivers]} break
  set changed 0
  dict for {cell_name pin_name} $drivers {
    set inst [db_inst $cell_name]
    if {$inst eq "NULL" || ![dict exists $original [$inst getName]]} {
      error "recover: $pin_name is over its limit, and its driver $cell_name was not swapped here"
    }
    set master [dict get $original [$inst getName]]
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [$db findMaster $master]
    incr restored
    incr changed
  }
  if {!$changed} { error "recover: pins stay over their limits with their drivers' routed masters" }
}
if {[llength [limit_violators]]} { error "recover: pins are over their slew or capacitance limits after ten rounds" }
puts $summary "limit guard: $restored drivers given their routed masters back"
report_state "limit guard"

# final gate
set setup [worst_slack max SS]
set hold [expr {min([worst_slack min SS], [worst_slack min FF])}]
close $summary
if {$setup < min(10.0, $setup_floor) || $hold < min(5.0, $hold_floor)} {
  error [format "recover: setup %.1f ps or hold %.1f ps is below its floor" $setup $hold]
}
write_db $::env(STAGE_DIR)/recover.odb
