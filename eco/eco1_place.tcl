# placement, repair and global route of the new logic, in a timing session on the start's parasitics
set timing_db $::env(STAGE_DIR)/apply.odb
set timing_spef $::env(START_SPEF)
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]
set summary [open $::env(STAGE_DIR)/eco1_summary.rpt w]

proc report_slack {label} {
  set worst_all {}
  foreach corner $::timing_corners {
    set line [format "%-16s %s" $label $corner]
    foreach side {max min} check {setup hold} {
      set worst 1.0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [$end slack])}]
      }
      append line [format "  %s %7.1f ps" $check [expr {$worst * 1e12}]]
      dict set worst_all $corner $check [expr {$worst * 1e12}]
    }
    puts $::summary $line
    flush $::summary
  }
  return $worst_all
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return $lines
}

# the start, as the patch found it
set start_cells {}
# names hold backslashes, so lines are split on spaces and never read as Tcl lists
foreach line [read_lines $::env(STAGE_DIR)/start_cells.txt] {
  set fields [split $line " "]
  dict set start_cells [lindex $fields 0] [lrange $fields 1 end]
}
set start_nets {}
foreach line [read_lines $::env(STAGE_DIR)/start_nets.txt] {
  set fields [split $line " "]
  dict set start_nets [lindex $fields 0] [lrange $fields 1 end]
}

# incremental global route
# the routed guides of the start are kept; every net that the patch made or changed is touched inside the
# incremental window, so that it gets guides of its own, as the timing ECO does with the clock port net
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
global_route -start_incremental
foreach name [read_lines $::env(STAGE_DIR)/apply_changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the database" }
  set pin [lindex [$net getITerms] 0]
  if {$pin eq ""} continue
  $pin disconnect
  $pin connect $net
}

# filler and decap cells
# every one is taken out and recorded, so that those clear of the new cells go back with their names
set fillers [open $::env(STAGE_DIR)/start_fillers.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master]} continue
  lassign [$inst getLocation] x y
  puts $fillers [list [$inst getName] $master $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
close $fillers

# parasitics
# the start's SPEF stands for every net that is as it was, and the placement estimate for the rest
proc read_merged {} {
  set names [open $::env(STAGE_DIR)/eco1_estimated_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      puts $names $name
    }
  }
  close $names
  estimate_parasitics -placement -spef_file $::env(STAGE_DIR)/eco1_estimate.spef
  foreach corner $::timing_corners {
    set merged $::env(STAGE_DIR)/eco1_merged_$corner.spef
    exec python3 $::env(FLOW_DIR)/merge_spef.py $::timing_spef $::env(STAGE_DIR)/eco1_estimate_$corner.spef \
      $::env(STAGE_DIR)/eco1_estimated_nets.txt $merged
    read_spef -corner $corner $merged
  }
}

# legal places for the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
global_connect
read_merged
report_slack placed

# repair of the new logic
# the start met every check on its own parasitics, so the repair finds work only on the new and changed
# nets; any start cell that it resizes is listed with the removed ones. The routed-design check is
# answered no for the repair, as in the timing ECO, so that the SPEF and the estimates stay in use.
rename design_is_routed design_is_routed_in_db
proc design_is_routed {args} { return 0 }
repair_design -slew_margin 2 -cap_margin 2
read_merged
report_slack "slew repaired"
set setup_margin 15
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -setup_margin $setup_margin -hold_margin 10
  read_merged
  set worst [report_slack "repair round $round"]
  set setup_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner setup }]]
  set hold_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner hold }]]
  if {$setup_worst >= 5.0 && $hold_worst >= 5.0} break
  incr setup_margin 15
}

# start footprints
# the repair sizes start cells in place, and a wider master then runs into its row neighbour or into a
# neighbour's padding, which no later step may move (R8a: 5 overlaps and 6 padding misses at the refill).
# Every resized start cell whose new width meets a neighbour, its padding or a row end goes back to a master
# of its start width, in the flavour that the repair chose where the kit has one, and is kept out of
# further repair; the timing repair then runs again with buffers and new cells only for those paths.
set padded {}
foreach name $padded_masters { dict set padded $name 1 }
set site [[lindex [$block getRows] 0] getSpacing]
proc pad_of {inst} {
  expr {[dict exists $::padded [[$inst getMaster] getName]] ? $::site : 0}
}
proc footprint_misses {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] && ![string match ENDCAP* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [pad_of $inst] $inst]
  }
  set row_spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    set start_master [[ord::get_db] findMaster [lindex [dict get $::start_cells $name] 0]]
    set master [$inst getMaster]
    if {$master eq $start_master || [$master getWidth] == [$start_master getWidth]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set pad [pad_of $inst]
    set in_row 0
    foreach span [dict get $row_spans [$box yMin]] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} { set in_row 1 }
    }
    set hit [expr {!$in_row}]
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell o0 o1 other_pad other
      if {$other eq $inst} continue
      if {($x0 - $pad < $o1 && $o0 < $x1 + $pad) || ($o0 - $other_pad < $x1 && $x0 < $o1 + $other_pad)} {
        set hit 1
        break
      }
    }
    if {$hit} { lappend misses $inst }
  }
  return $misses
}
proc start_width_master {inst} {
  set start_name [lindex [dict get $::start_cells [$inst getName]] 0]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  regsub {_ASAP7_75t_[A-Z]+$} $start_name "_ASAP7_75t_$flavour" name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { set name $start_name }
  return $name
}
set kept_back {}
for {set round 1} {$round <= 4} {incr round} {
  detailed_placement
  set misses [footprint_misses]
  puts $summary "footprint round $round: [llength $misses] resized start cells meet a neighbour"
  if {[llength $misses] == 0} break
  if {$round == 4} { error "start cells still meet a neighbour: [lmap inst $misses { $inst getName }]" }
  foreach inst $misses {
    set name [start_width_master $inst]
    puts $summary "  [$inst getName] [[$inst getMaster] getName] -> $name"
    # the database's swap reaches the timing graph through its callbacks; names with escapes never pass a parser
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} { error "[$inst getName] does not take $name" }
    $inst setDoNotTouch 1
    lappend kept_back [$inst getName]
  }
  read_merged
  report_slack "footprints $round"
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -setup_margin $setup_margin -hold_margin 10
  read_merged
  report_slack "repair after $round"
}
foreach name $kept_back { [$block findInst $name] setDoNotTouch 0 }
rename design_is_routed {}
rename design_is_routed_in_db design_is_routed

# the repair's buffers are placed like the new cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# cells against the start
set added 0
set resized {}
set resized_names {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set resized_names $name 1
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} { lappend moved $name }
}
if {[llength $moved]} { error "start cells moved: [lrange $moved 0 9]" }
puts $summary "cells added $added, start cells resized [llength $resized]"
set out [open $::env(STAGE_DIR)/eco1_resized.txt w]
foreach name $resized { puts $out $name }
close $out

# nets to route again: new ones, those whose pins changed, and those of resized cells
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {$changed} break
    set changed [dict exists $resized_names [[$pin getInst] getName]]
  }
  if {$changed} { lappend changed_nets $net }
}
puts $summary "nets rerouted [llength $changed_nets]"
set out [open $::env(STAGE_DIR)/eco1_changed_nets.txt w]
foreach net $changed_nets {
  puts $out [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $out
global_route -end_incremental
global_connect

# a net without wires or guides is left open by the detailed router without a warning. The incremental
# route gives none to some nets into the changed registers' data pins (27 of 43 in trial T1), and touching
# them again in a further incremental round gave none either.
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

# such nets get guides of their own: M1 and M2 at each pin's gcell, and an L from the
# driver's gcell to each load's gcell, horizontal on M2 and vertical on M3
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} { return [list $low $line] }
    set low $line
  }
  return [list $low [expr {$low + ([lindex $lines 1] - [lindex $lines 0])}]]
}
set tech [ord::get_db_tech]
set layer_m1 [$tech findLayer M1]
set layer_m2 [$tech findLayer M2]
set layer_m3 [$tech findLayer M3]
proc add_guide {net layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $layer $box 0
}
foreach net [unguided_nets] {
  set driver ""
  set boxes {}
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    lassign [gcell_span $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
    lassign [gcell_span $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
    lappend boxes [list $x0 $y0 $x1 $y1]
    if {[$pin isOutputSignal]} { set driver [list $x0 $y0 $x1 $y1] }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { error "net [$net getName] has no driver cell for its guides" }
  lassign $driver dx0 dy0 dx1 dy1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    add_guide $net $layer_m1 $x0 $y0 $x1 $y1
    add_guide $net $layer_m2 $x0 $y0 $x1 $y1
    add_guide $net $layer_m2 [expr {min($dx0, $x0)}] $dy0 [expr {max($dx1, $x1)}] $dy1
    add_guide $net $layer_m3 $x0 [expr {min($dy0, $y0)}] $x1 [expr {max($dy1, $y1)}]
  }
  puts $summary "guides drawn for [$net getName]"
}
set unguided [unguided_nets]
if {[llength $unguided]} {
  error "[llength $unguided] nets have no global route: [lrange [lmap net $unguided { $net getName }] 0 9]"
}
write_db $::env(STAGE_DIR)/eco_grt.odb
close $summary
