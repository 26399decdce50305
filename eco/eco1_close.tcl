# timing closure of the routed ECO on its own extracted parasitics
set timing_db $::env(CLOSE_START)
set timing_spef $::env(STAGE_DIR)/routed.spef
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]
set summary [open $::env(STAGE_DIR)/eco1_close_summary.rpt w]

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

report_slack routed

# release 1.0.1 as the ECO found it, and this database as routed
# names hold backslashes, so lines are split on spaces and never read as Tcl lists
set start_cells {}
set in [open $::env(STAGE_DIR)/start_cells.txt]
while {[gets $in line] >= 0} {
  set fields [split $line " "]
  dict set start_cells [lindex $fields 0] [lrange $fields 1 end]
}
close $in
set swept {}
set in [open $::env(STAGE_DIR)/eco1_swept.txt]
while {[gets $in line] >= 0} { dict set swept [string trim $line] 1 }
close $in
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# filler and decap cells
# all of them go, and the refill puts back the start's own clear of every cell that is not the start's
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
global_route -start_incremental

# parasitics after edits
# the extracted SPEF stands for every net as routed, and the placement estimate for the rest
proc read_merged {} {
  set names [open $::env(STAGE_DIR)/eco1_estimated_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![dict exists $::routed_nets $name] || [dict get $::routed_nets $name] ne [net_pins $net]} {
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

# repair
# start buffers are never removed, since the frozen placement would count them, and every start cell stays
# locked in its place
rename design_is_routed design_is_routed_in_db
proc design_is_routed {args} { return 0 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the flow keeps every scan flop out of repair, so that none is added, and the flops at both ends of the
# set comparison keep the RVT flavour that synthesis gave them. SDFHx1 is freed in every flavour here, which
# allows flavour swaps in the same footprint and nothing else.
unset_dont_use [get_lib_cells SDFHx1_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 10
read_merged
report_slack "slew repaired"
set setup_margin 10
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -setup_margin $setup_margin -hold_margin 8 -skip_buffer_removal
  read_merged
  set worst [report_slack "repair round $round"]
  set setup_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner setup }]]
  set hold_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner hold }]]
  if {$setup_worst >= 5.0 && $hold_worst >= 4.0} break
  incr setup_margin 10
}

set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1]
foreach end [lrange $ends 0 4] {
  puts $summary [format "  %7.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}

# useful skew for new flops
# the set comparison into the new holding register is about thirty gates deep, and the repair leaves it a
# few ps short at SS. A new flop that still misses setup moves to a later leaf of its own clock branch,
# within 50 um, which changes no sink of the start's tree, at most three new sinks a leaf. Its hold paths are repaired
# in the round that follows.
source $::env(FLOW_DIR)/sram_clock.tcl
set skew_target 12.0
set skew_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set leaf_added {}
set moved_flops 0
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  if {$slack >= 5.0} continue
  set flop [sta::sta_to_db_inst [[$end pin] instance]]
  if {[dict exists $start_cells [$flop getName]]} continue
  set clock_pin [$flop findITerm CLK]
  set leaf [driver_of [$clock_pin getNet]]
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> branch]} continue
  set now [pin_arrival $leaf Y]
  lassign [$flop getLocation] fx fy
  set best ""
  set best_score 1e30
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_$branch [$inst getName]] || $inst eq $leaf} continue
    set count [expr {[dict exists $leaf_added [$inst getName]] ? [dict get $leaf_added [$inst getName]] : 0}]
    if {$count >= 3} continue
    set gain [expr {[pin_arrival $inst Y] - $now}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance > $skew_reach} continue
    # enough gain first, then the nearest
    set score [expr {$gain >= $skew_target - $slack ? $distance : 1e12 - $gain}]
    if {$gain > -$slack && $score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts $summary [format "no later leaf for %s (%.1f ps)" [$flop getName] $slack]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm Y] getNet]
  dict incr leaf_added [$best getName]
  incr moved_flops
  puts $summary [format "%s (%.1f ps) moved from %s to %s, %.1f ps later" [$flop getName] $slack [$leaf getName] \
    [$best getName] [expr {[pin_arrival $best Y] - $now}]]
}
if {$moved_flops} {
  read_merged
  report_slack "later leaves"
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -setup_margin $setup_margin -hold_margin 8 -skip_buffer_removal
  read_merged
  report_slack "repair after skew"
}

# start footprints, as at the ECO's placement
source eco/eco1_footprint.tcl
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
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} { error "[$inst getName] does not take $name" }
    $inst setDoNotTouch 1
    lappend kept_back [$inst getName]
  }
  read_merged
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -setup_margin $setup_margin -hold_margin 8 -skip_buffer_removal
  read_merged
  report_slack "repair after $round"
}
foreach name $kept_back { [$block findInst $name] setDoNotTouch 0 }
rename design_is_routed {}
rename design_is_routed_in_db design_is_routed
foreach inst $locked { $inst setPlacementStatus PLACED }

# cells against the start and against this database as routed
set added 0
set resized {}
set moved {}
set changed_here {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $routed_cells $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} { dict set changed_here $name 1 }
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] start_master x y
  if {$start_master ne [[$inst getMaster] getName]} { lappend resized $name }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} { lappend moved $name }
}
if {[llength $moved]} { error "start cells moved: [lrange $moved 0 9]" }
set gone {}
dict for {name fields} $start_cells {
  if {[regexp {^(FILLER|DECAP)} [lindex $fields 0]] || [dict exists $swept $name]} continue
  if {[$block findInst $name] eq "NULL"} { lappend gone $name }
}
if {[llength $gone]} { error "start cells removed by the repair: [lrange $gone 0 9]" }
puts $summary "cells added $added, changed [dict size $changed_here], start cells resized [llength $resized]"
set out [open $::env(STAGE_DIR)/eco1_resized.txt w]
foreach name $resized { puts $out $name }
close $out

# nets to route again
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_here [[$pin getInst] getName]]
  }
  if {$changed} { lappend changed_nets $net }
}
puts $summary "nets rerouted [llength $changed_nets]"
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
draw_missing_guides $summary
write_db $::env(STAGE_DIR)/eco_grt.odb
close $summary
