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

# port buffer
# the port's driver would otherwise carry the wire from the north edge to the root buffer at the middle,
# about 60 ps, so a large buffer takes the port's loads right at the pin
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_buffer [new_buffer core_clk_port_buffer BUFx16f_ASAP7_75t_SL \
  [expr {[$port_box xMin] - round(1.0 * $dbu)}] [expr {[$core yMax] - round(1.08 * $dbu)}]]
set port_loads [$port_net getITerms]
set tree_net [odb::dbNet_create $block core_clk_port]
$tree_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net

# clock gate sizes
# an ICGx1 takes about 40 ps into its leaf tree's root buffer, so each gate becomes an SLVT ICGx2
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }
}
global_connect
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
set trunk_nets [list $port_net $tree_net]
foreach iterm [$tree_net getITerms] {
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net ne "NULL" && $net ne $tree_net} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets"

# SRAM clock buffers
# each SRAM gets its own buffer, fed from the net above the nearest register's leaf whose arrival, plus the
# buffer, lands closest to 60 ps ahead of the mean register arrival. The search stays below the unit's
# clock gate, so an idle unit stops its SRAM clocks too.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} { return [expr {[$path arrival] * 1e12}] }
    }
  }
  return ""
}

# the constraints are read once the clock tree is final, because the port budgets take their reference
# register then, so these steps use propagated clocks alone
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set total [expr {$total + [$path arrival] * 1e12}]
  incr count
}
set register_mean [expr {$total / $count}]
set sram_buffer_ps 35.0
set wanted [expr {$register_mean - 60.0 - $sram_buffer_ps}]
puts [format "SRAM clocks: register mean %.1f ps over %d registers, feed wanted at %.1f ps" $register_mean $count $wanted]

set index 0
foreach entry $sram_clocks {
  lassign $entry inst root nearest
  set feed $root
  if {$nearest ne ""} {
    set leaf [[$nearest findITerm CLK] getNet]
    set best ""
    while {$leaf ne "" && $leaf ne "NULL"} {
      set arrival [driver_arrival $leaf]
      if {$arrival ne "" && ($best eq "" || abs($arrival - $wanted) < abs($best - $wanted))} {
        set best $arrival
        set feed $leaf
      }
      if {$leaf eq $root} break
      set leaf [driver_input $leaf]
    }
    puts [format "SRAM clocks: %s fed from %s at %.1f ps" [$inst getName] [$feed getName] $best]
  }
  lassign [$inst getLocation] x y
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x + [[$inst getMaster] getWidth] + round(1.0 * $dbu) : $x - round(1.0 * $dbu)}]
  set buffer [new_buffer sram_clock_buffer_$index BUFx6f_ASAP7_75t_SL $pin_x $y]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  incr index
}
global_connect
detailed_placement

proc clock_arrival {pin} {
  if {$pin eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

global_connect
detailed_placement

# timing after the tree, port budgets against the mean register arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# both sign-off modes hold scan_en and scan_mode constant, so no hold path starts at them. They are left
# free only so that the shift paths into the scan inputs of the flops are repaired too.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# setup repair in functional mode with the tree in place, then hold repair with the scan
# enable free so that shift paths are repaired too. Hold repair may not spend setup slack, because
# hold buffers on a driver shared with a long path cost that path up to 170 ps.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [clock_arrival [get_pins -quiet [$inst getName]/clk]]
  if {$arrival eq ""} {
    puts "SRAM clocks: [$inst getName] has no clock arrival"
  } else {
    puts [format "SRAM clocks: %s arrives at %.1f ps" [$inst getName] $arrival]
  }
}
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
