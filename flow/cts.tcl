source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/place.odb
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc quadrant_of {x y} {
  global center_x center_y
  return [expr {$y >= $center_y ? "north" : "south"}]_[expr {$x >= $center_x ? "east" : "west"}]
}

# SRAM clock pins
# they leave the tree while it is built, and each gets its own buffer afterwards, fed two levels above the
# leaf of the nearest register on the same clock, so that it is clocked about 60 ps ahead of the registers
# and its inputs meet hold without delay cells
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lassign [$inst getLocation] sram_x sram_y
  set nearest ""
  set best 0
  foreach load [$net getITerms] {
    set register [$load getInst]
    if {[[$register getMaster] isBlock] || ![string match SDFH* [[$register getMaster] getName]]} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  lappend sram_clocks [list $inst $net $nearest]
  $iterm disconnect
}

# clock gates toward the root
# each unit's clock gate moves to the center of the quadrant that holds the centroid of its registers, which
# stops an idle unit's clock near the root
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set quadrant [quadrant_of [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set x [expr {[string match *west $quadrant] ? $center_x - $quarter_x : $center_x + $quarter_x}]
  set y [expr {[string match north* $quadrant] ? $center_y + $quarter_y : $center_y - $quarter_y}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
global_connect
detailed_placement

# the moved gates lengthen their enable nets, which then need buffers for slew
estimate_parasitics -placement
repair_design
detailed_placement

# clock trees
# SLVT buffers, with the clock wire estimated on M5, keep the insertion delay under 350 ps. LVT ones gave
# 378 ps, and the few hundred buffers are a small part of the SLVT share.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none

# trunk rule on the root net and the first branch nets
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
set port_net [[$block findBTerm core_clk] getNet]
set trunk_nets [list $port_net]
foreach iterm [$port_net getITerms] {
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net ne "NULL"} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets"

# SRAM clock buffers
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root nearest
  set feed $root
  if {$nearest ne ""} {
    set leaf [[$nearest findITerm CLK] getNet]
    foreach level {1 2} {
      set upper [driver_input $leaf]
      if {$upper eq "" || $upper eq $root} break
      set leaf $upper
    }
    set feed $leaf
  }
  lassign [$inst getLocation] x y
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x + [[$inst getMaster] getWidth] + round(1.0 * $dbu) : $x - round(1.0 * $dbu)}]
  set buffer [new_buffer sram_clock_buffer_$index BUFx6f_ASAP7_75t_L $pin_x $y]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  incr index
}
global_connect
detailed_placement

# timing after the tree, port budgets against the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair in functional mode with the tree in place, then hold repair with the scan
# enable free so that shift paths are repaired too
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
report_clock_skew > $report_dir/cts_clock.rpt
report_clock_latency >> $report_dir/cts_clock.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.rpt
report_worst_slack -max > $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
report_tns >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
puts [exec cat $report_dir/cts_summary.rpt]

write_db $::env(STAGE_DIR)/cts.odb
