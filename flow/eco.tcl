# the SPEF comes from an extraction in a session of its own, because the detailed router reads the wires of
# a database that was extracted in its session as broken (about a million markers on R3, record E3)
set timing_db $::env(STAGE_DIR)/route.odb
set timing_spef $::env(STAGE_DIR)/route.spef
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]
set summary [open $::env(STAGE_DIR)/eco_summary.rpt w]

set step_start [clock seconds]
proc report_step {label} {
  puts $::summary [format "%-16s %5d s" $label [expr {[clock seconds] - $::step_start}]]
  flush $::summary
  set ::step_start [clock seconds]
}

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
  }
  report_step $label
  return $worst_all
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}

report_slack routed

# cells and nets as routed
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_nets [$net getName] [net_pins $net]
}

# parasitics of changed nets
# the estimate covers every net and the SPEF is then read over it, so that only the nets that repair
# touches fall back to placement estimates
estimate_parasitics -placement
read_parasitics
report_slack "from the SPEF"

# incremental global route
# the routed stage's guides are kept, so that only the nets that the repair touches get new ones. The layer
# settings of the global route stage are not kept in the database and are repeated here.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
global_route -start_incremental

# clock port pin
# the port pin is 0.4 um of M7 on the north edge, half of it inside the block, and the port buffer's input
# lies 1.99 um below it and 0.93 um to the west. On build R5 the router dropped from the pin to M5 and ran
# 2.088 um down to the buffer, which the rules report counts as trunk wire below M6, since it allows 2.0 um
# of pin access. The pin is extended 1.0 um further into the block along its own track, so that the drop
# to the buffer's input is about 1 um, and the port net is routed again. Its input is connected again, so
# that the incremental global route gives the net new guides.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set pin_boxes {}
foreach bpin [$clock_port getBPins] {
  set pin_status [$bpin getPlacementStatus]
  foreach box [$bpin getBoxes] {
    if {[$box yMax] < [[$block getDieArea] yMax]} { error "the core_clk pin is no longer on the north edge" }
    lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $clock_port]
foreach box $pin_boxes {
  lassign $box layer x0 y0 x1 y1
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 - round(1.0 * $dbu)}] $x1 $y1
}
$bpin setPlacementStatus $pin_status
set port_input [[$block findInst core_clk_port_buffer] findITerm A]
set port_net [$port_input getNet]
$port_input disconnect
$port_input connect $port_net
puts $summary "core_clk pin extended to [expr {([lindex $pin_boxes 0 2] - round(1.0 * $dbu)) / double($dbu)}] um"

# SRAM clock lead
# the tree stage picks each SRAM's feed from placement estimates, and with the routed parasitics a pin can
# lead the register mean by more or less than the 40 to 80 ps that the specification allows. A pin that
# leads by less than 45 ps has its feed driver moved one buffer up the tree, or past one buffer of its delay
# chain, where that brings it no further than 75 ps ahead. A pin that leads by more than 75 ps gets delay
# stages between its pin buffer and the macro, one at a time, each measured before the next is added.
# On build R5 a single BUFx2 took over the pin buffer's 30 um wire to the macro and delayed it by about
# 51 ps where 15 ps had been assumed. So the first stage is a copy of the pin buffer, which drives that
# wire as the pin buffer did, and each further stage is a BUFx2 ahead of it on a net of a few um. The
# macro's clock net is renamed, so that the routed SPEF, which no longer describes it, is not read for it.
source $::env(FLOW_DIR)/sram_clock.tcl

proc new_stage {master name x y} {
  set stage [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

# one delay stage on the clock of an SRAM: the first copies the pin buffer onto the macro's net, each
# further one is a BUFx2 between the pin buffer and the first stage
proc add_delay_stage {inst} {
  set block [ord::get_db_block]
  set macro_net [[$inst findITerm clk] getNet]
  set stages [expr {[info exists ::delay_stages([$inst getName])] ? $::delay_stages([$inst getName]) : 0}]
  set name sram_clock_delay_[$inst getId]_eco_$stages
  if {$stages == 0} {
    set pin_buffer [driver_of $macro_net]
    lassign [$pin_buffer getLocation] x y
    $macro_net rename [$macro_net getName]_eco
    set stage [new_stage [[$pin_buffer getMaster] getName] $name $x $y]
    [$pin_buffer findITerm Y] disconnect
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $net
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $macro_net
    set ::pin_buffer([$inst getName]) $pin_buffer
  } else {
    set pin_buffer $::pin_buffer([$inst getName])
    lassign [$pin_buffer getLocation] x y
    set chain [[$pin_buffer findITerm Y] getNet]
    set stage [new_stage BUFx2_ASAP7_75t_SL $name $x $y]
    [$pin_buffer findITerm Y] disconnect
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $net
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $chain
  }
  set ::delay_stages([$inst getName]) [expr {$stages + 1}]
}

set leads [sram_leads]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set lead [dict get $leads [$inst getName]]
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]

  if {$lead > 75.0} {
    add_delay_stage $inst
    puts $summary [format "SRAM clock %s leads by %.1f ps, first delay stage added" [$inst getName] $lead]
  } elseif {$lead < 45.0} {
    # pin buffer, wire, feed driver and the buffer above the feed
    set feed_driver [driver_of [[[driver_of $net] findITerm A] getNet]]
    set feed_input [$feed_driver findITerm A]
    set above [driver_of [$feed_input getNet]]
    set moved "no buffer above the feed"
    # the root net is not a feed, since the rules report counts the nets that its loads drive as trunk
    if {$above ne "" && [string match BUF* [[$above getMaster] getName]] && \
        [[[$above findITerm A] getNet] getName] ne "core_clk_port"} {
      set gain [expr {[pin_arrival $above Y] - [pin_arrival $above A]}]
      if {$lead + $gain <= 75.0} {
        set higher [[$above findITerm A] getNet]
        set lower [$feed_input getNet]
        $feed_input disconnect
        $feed_input connect $higher
        set moved [format "feed moved above %s, %.1f ps earlier" [$above getName] $gain]

        # a delay buffer that now drives nothing is removed, since the router stops on a pin without a guide
        if {[llength [$lower getITerms]] == 1} {
          odb::dbInst_destroy $above
          odb::dbNet_destroy $lower
          append moved ", which is removed"
        }
      } else {
        set moved [format "the buffer above the feed, %.1f ps, would overshoot" $gain]
      }
    }
    puts $summary [format "SRAM clock %s leads by %.1f ps, %s" [$inst getName] $lead $moved]
  } else {
    puts $summary [format "SRAM clock %s leads by %.1f ps" [$inst getName] $lead]
  }
}

# parasitics after edits
# the timer leaves a net that the SPEF does not describe without wires, so the SPEF is read again with the
# placement estimate of every net that is new or whose pins changed in place of its routed network
proc read_merged {} {
  set names [open $::env(STAGE_DIR)/eco_changed_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![dict exists $::routed_nets $name] || [dict get $::routed_nets $name] ne [net_pins $net]} {
      puts $names $name
    }
  }
  close $names
  # with several corners the estimate is written to a file for each, named after the corner
  estimate_parasitics -placement -spef_file $::env(STAGE_DIR)/eco_estimate.spef
  foreach corner $::timing_corners {
    set estimate $::env(STAGE_DIR)/eco_estimate[expr {[llength $::timing_corners] > 1 ? "_$corner" : ""}].spef
    set merged $::env(STAGE_DIR)/eco_merged_$corner.spef
    puts $::summary "$corner [exec python3 $::env(FLOW_DIR)/merge_spef.py $::timing_spef $estimate \
      $::env(STAGE_DIR)/eco_changed_nets.txt $merged]"
    read_spef -corner $corner $merged
  }
}

# each added stage is measured on placement estimates of the new nets before the next is added
for {set round 1} {$round <= 4 && [array size delay_stages]} {incr round} {
  global_connect
  read_merged
  set leads [sram_leads]
  set added 0
  foreach name [lsort [array names delay_stages]] {
    set lead [dict get $leads $name]
    set line [format "SRAM clock %s leads by %.1f ps with %d delay stage(s)" $name $lead $delay_stages($name)]
    if {$lead > 75.0 && $round < 4} {
      add_delay_stage [$block findInst $name]
      append line ", one more added"
      incr added
    }
    puts $summary $line
  }
  report_step "delay round $round"
  if {!$added} break
}

global_connect
read_merged
dict for {name lead} [sram_leads] {
  puts $summary [format "SRAM clock %s leads by %.1f ps after the changes" $name $lead]
}
report_slack "SRAM clocks"

# slew, setup and hold repair
# on a routed design repair_timing turns to detailed-routing parasitics, whose buffer trees come from the
# global routes, and the guides kept in the database miss pins (RSZ-0074, GRT-0703). The routed check is
# answered no for the repair only, so that the SPEF and the placement estimates stay in use. Hold keeps
# 10 ps in the repair's own reading, because routing the block again moved hold at FF by up to 6 ps on R3
# (trial E3g).
rename design_is_routed design_is_routed_in_db
proc design_is_routed {args} { return 0 }
repair_design -slew_margin 2 -cap_margin 2
report_slack "slew repaired"
# The repair's own reading of the nets that it changes is lighter than their placement estimates: on build
# R5 its +7.6 ps at SS came out at -1.8 ps once routed, and in trial E4a a repair that read +15.2 ps read
# -1.3 ps once its nets were read with their estimates. So after each round the changed nets are read with
# their estimates, and a further round, with 15 ps more setup margin, repairs what that shows, until setup
# keeps 15 ps and hold 8 ps in that reading, or for four rounds. Build R11 stopped at +6.7 ps of setup in
# that reading and came out at +1.8 ps once routed again, against the +10 ps that the release asks.
set setup_margin 15
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -setup_margin $setup_margin -hold_margin 10
  read_merged
  set worst [report_slack "repair round $round"]
  set setup_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner setup }]]
  set hold_worst [tcl::mathfunc::min {*}[lmap corner $timing_corners { dict get $worst $corner hold }]]
  if {$setup_worst >= 15.0 && $hold_worst >= 8.0} break
  incr setup_margin 15
}
rename design_is_routed {}
rename design_is_routed_in_db design_is_routed

# legalize new and resized cells only
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr changed_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]} { $inst setPlacementStatus [lindex [dict get $routed_cells $name] 2] }
}
report_step placement
puts $summary "cells added [expr {[llength [$block getInsts]] - [dict size $routed_cells]}], new or resized $changed_cells"

# changed nets
# a net is rerouted when a pin joined or left it, or when one of its cells was resized or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  lassign [dict get $routed_cells $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} { dict set moved $name 1 }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [net_pins $net]
  set changed [expr {![dict exists $routed_nets [$net getName]] || [dict get $routed_nets [$net getName]] ne $pins}]
  if {[$net getName] eq [$port_net getName]} { set changed 1 }
  foreach pin $pins {
    if {$changed} break
    set changed [dict exists $moved [lindex $pin 0]]
  }
  if {$changed} { lappend changed_nets $net }
}
puts $summary "nets rerouted [llength $changed_nets]"

# wires of changed nets
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
report_step "global route"

# a net without wires or guides is left open by the detailed router without a warning
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}
write_db $::env(STAGE_DIR)/eco_grt.odb
close $summary
