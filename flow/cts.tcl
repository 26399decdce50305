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
# they leave the tree while it is built, and get their own drivers afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# clock gates at their registers
# each gate, a unit gate or a register group's, stands at the centroid of the registers that it clocks,
# so that its gated net stays short and an idle group stops its clock at the group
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
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4}]

# branches for the free registers
# the registers that no gate stops (port registers, sequencer and configuration) hang from a buffer for each
# unit and domain, placed at the center of the quadrant that holds their centroid, so that every register
# is one cell below the root, as under a gate, and no unit is split between branches. A flop of a unit
# with fewer than 16 free registers, or without a unit name, joins the branch of the nearest free register
# of a larger unit of its own domain, which is the unit whose logic the placer put it beside.
set root_net [[$block findBTerm core_clk] getNet]
set branch_buffers {}
foreach clock_port {core_clk fabric_clk} {
  set domain_root [[$block findBTerm $clock_port] getNet]
  array unset free
  foreach iterm [$domain_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend free([lindex [split [$inst getName] .] 0]) $iterm
  }
  set strays {}
  foreach unit [array names free] {
    if {[llength $free($unit)] >= 16} continue
    lappend strays {*}$free($unit)
    unset free($unit)
  }
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach unit [array names free] {
      foreach other $free($unit) {
        lassign [[$other getInst] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $unit
          set best $distance
        }
      }
    }
    lappend free($nearest) $iterm
  }
  foreach unit [lsort [array names free]] {
    set sum_x 0
    set sum_y 0
    foreach iterm $free($unit) {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $free($unit)]
    set quadrant [quadrant_of [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set x [expr {[string match *west $quadrant] ? $center_x - $quarter_x : $center_x + $quarter_x}]
    set y [expr {[string match north* $quadrant] ? $center_y + $quarter_y : $center_y - $quarter_y}]
    set name clock_branch_[string map {\\ {} [ _ ] {}} $unit]
    if {$clock_port ne "core_clk"} { set name ${name}_$clock_port }
    set branch [new_buffer $name BUFx8_ASAP7_75t_SL [expr {round($x)}] [expr {round($y)}]]
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    foreach iterm $free($unit) {
      $iterm disconnect
      $iterm connect $branch_net
    }
    [$branch findITerm A] connect $domain_root
    [$branch findITerm Y] connect $branch_net
    lappend branch_buffers $branch
    puts "clock branches: $unit $count $clock_port registers at the $quadrant center"
  }
}
global_connect
detailed_placement

# the moved gates lengthen their enable nets, which then need buffers for slew
estimate_parasitics -placement
repair_design
detailed_placement

# port buffers
# a port's driver would otherwise carry the wire from the north edge to the root buffer at the middle,
# about 60 ps, so a large buffer takes the port's loads right at the pin. It sits in the top row, so that
# the drop from the pin to its input stays within the 2 um that the rules report counts as pin access.
# fabric_clk's pin is on M5, below the trunk layers, so its port net must end within that reach too.
foreach clock_port {core_clk fabric_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set box [[$block findBTerm $clock_port] getBBox]
  set buffer [new_buffer ${clock_port}_port_buffer BUFx16f_ASAP7_75t_SL \
    [expr {[$box xMin] - round(1.0 * $dbu)}] [expr {[$core yMax] - round(0.27 * $dbu)}]]
  set loads [$net getITerms]
  set buffered [odb::dbNet_create $block ${clock_port}_port]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  dict set port_trees $clock_port [list $net $buffered]
}
lassign [dict get $port_trees core_clk] port_net tree_net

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
# 378 ps, and the few hundred buffers are a small part of the SLVT share. LVT BUFx16f alone (roots, port
# buffer, SRAM feeds) would save 0.60 mW over the workload run as swapped on routed R10 (record X2). A tree
# built so on R11's netlist read -71.9 ps at global route, but an SLVT tree on that netlist missed the same
# way (record X2): the miss came from the netlist's combine paths, not from the roots
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -apply_ndr none

# latency balance buffers
# the tree builder balances gated trees by its own estimate of their leaf trees, and on R3 its delay
# buffers left lanes 2 and 3 about 45 ps after the combine tree that captures their sums. They are taken
# out, and the branch balance below delays each early branch by its own measured arrival instead.
set balance_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend balance_buffers $inst }
}
foreach inst $balance_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "clock tree: [llength $balance_buffers] latency balance buffers removed"

# trunk rule on each clock's port net, root net and first branch nets
# the kit allows only certain widths on M6 and M7, so the rule widens the spacing and keeps the width
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.072 M7 0.072}
set trunk_nets {}
dict for {clock_port nets} $port_trees {
  lassign $nets port_wire buffered
  lappend trunk_nets $port_wire $buffered
  foreach iterm [$buffered getITerms] {
    if {[$iterm isOutputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend trunk_nets [$output getNet]
    }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets: [lmap net $trunk_nets { $net getName }]"

# SRAM clocks
# each SRAM is fed from the level of its own unit's tree whose arrival brings its pin closest to 60 ps ahead
# of the mean register arrival. The candidates are the nets above the nearest register of that tree, up to
# the unit's gate, or up to the root for an SRAM that no gate stops. A BUFx16f at the level's driver takes the wire to a BUFx6f at the clock
# pin, which is at the top of the macro, so that the long wire loads no tree net. Where even the gate
# output is too late or too early, the feed takes the gate output and a short delay chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc driver_input {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  foreach name {A CLK} {
    set input [$driver findITerm $name]
    if {$input ne "NULL"} { return [$input getNet] }
  }
  return ""
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$driver getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { return [expr {[$path arrival] * 1e12}] }
  }
  return ""
}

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

# branch balance
# the tree builder balances the branch cells' leaf trees to within about 70 ps of each other, and a gate of
# a small register group, whose leaf tree is one level deep, comes out about 50 ps ahead of the large unit
# trees. A branch whose registers arrive more than 30 ps before the latest branch of its own domain gets
# delay buffers, about 15 ps each, between its output and its leaf tree, so that they switch only while
# the gate is open. Ahead of the gate they would switch in every idle cycle.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc tree_registers {net} {
  set registers {}
  if {$net eq "NULL"} { return $registers }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set registers [concat $registers [tree_registers [[$inst findITerm Y] getNet]]]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc clock_port_of {net} {
  set block [ord::get_db_block]
  while {$net ne "" && $net ne "NULL"} {
    foreach port {core_clk fabric_clk} {
      if {[[$block findBTerm $port] getNet] eq $net} { return $port }
    }
    set net [driver_input $net]
  }
  return ""
}

set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
  } elseif {[string match clock_branch_* [$inst getName]]} {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set sum 0.0
  set number 0
  foreach register [tree_registers [$output getNet]] {
    set arrival [pin_arrival [get_pins -quiet [$register getName]/CLK]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr number
  }
  if {$number == 0} continue
  lappend branches [list $inst $output [expr {$sum / $number}] $number [clock_port_of [$input getNet]]]
}
foreach clock_port {core_clk fabric_clk} {
  set latest($clock_port) 0.0
}
foreach branch $branches {
  set port [lindex $branch 4]
  set latest($port) [expr {max($latest($port), [lindex $branch 2])}]
}
# the open rows of the combine capture the sums of the whole combine tree, and from build R11's netlist
# their setup paths from combine.continues missed by 74 ps at global route, 64 ps of it skew between the
# combine tree and the open rows' branch 30 ps ahead of it. That branch is balanced to the latest branch
# instead; the open rows' own paths into the combine tree gained the same skew, about 50 ps, from it.
set branch_lead {combine.open_gate.gate 0.0}
foreach branch $branches {
  lassign $branch inst output mean number port
  set lead 30.0
  if {[dict exists $branch_lead [$inst getName]]} { set lead [dict get $branch_lead [$inst getName]] }
  set delays [expr {int(round(($latest($port) - $lead - $mean) / 15.0))}]
  if {$delays <= 0} continue
  lassign [$inst getLocation] x y
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  set source $net
  for {set step 0} {$step < $delays} {incr step} {
    set delay [new_buffer branch_delay_[$inst getId]_$step BUFx2_ASAP7_75t_SL $x $y]
    [$delay findITerm A] connect $source
    set source [odb::dbNet_create $block branch_delay_[$inst getId]_${step}_net]
    $source setSigType CLOCK
    [$delay findITerm Y] connect $source
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  puts [format "branch balance: %s (%s), %d registers at %.1f ps, %d delay buffers" [$inst getName] $port $number \
    $mean $delays]
}

# useful skew at combine.continues
# the row select drives 64 sum multiplexers ahead of the open rows, through about 90 ps of fanout
# buffers. Its flop takes the clock from the net above its leaf buffer, about 36 ps earlier; its own
# input is a short table lookup of the step register, and the hold repair below
# covers the earlier launch.
foreach name {combine.continues$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {$ \\$} $name]] }
  if {$inst eq "NULL"} { error "cts: no register $name for the useful skew" }
  set clock_pin [$inst findITerm CLK]
  set leaf_buffer [driver_of [$clock_pin getNet]]
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: $name has no leaf buffer above it"
  }
  set upper [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  puts "useful skew: $name clocked from [$upper getName] above [$leaf_buffer getName]"
}

global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
set register_mean [expr {$total / $count}]
set wanted [expr {$register_mean - 60.0}]
puts [format "SRAM clocks: register mean %.1f ps over %d registers, pins wanted at %.1f ps" $register_mean $count $wanted]

# driver, wire and pin buffer, by the wire's length in um, fitted to the arrivals that placement parasitics give
proc feed_delay {length} {
  return [expr {75.0 + 0.03 * $length + 0.0019 * $length * $length}]
}

# gates that clock only SRAMs
# such a gate (the coefficient banks' bank_gate) has no register below it, so its clock input is a leaf of
# the root tree and its output was about 36 ps too late for its SRAMs' leads in build R11 (feed estimated
# at 262 ps against 226 wanted, leads of 25 to 27 ps after routing). Its clock input is taken from the
# level of the trunk above it whose arrival brings the gate's output, plus the SRAM feed, closest to the
# wanted time. The gate stays where it stands, beside its enable logic; only its clock wire changes.
proc sram_pin_location {inst} {
  global dbu
  lassign [$inst getLocation] sram_x sram_y
  set master [$inst getMaster]
  set pin_x [expr {[$inst getOrient] eq "MY" ? $sram_x + [$master getWidth] + round(1.0 * $dbu) : $sram_x - round(2.0 * $dbu)}]
  set pin_y [expr {$sram_y + [$master getHeight] - round(1.0 * $dbu)}]
  return [list $pin_x $pin_y]
}
set sram_gates {}
foreach entry $sram_clocks {
  lassign $entry inst root
  if {$root eq $root_net} continue
  set gate [driver_of $root]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
  if {[llength [$root getITerms]] != 1} continue
  dict lappend sram_gates [$gate getName] $inst
}
dict for {gate_name srams} $sram_gates {
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set gate_output [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set feed_sum 0.0
  foreach inst $srams {
    lassign [sram_pin_location $inst] pin_x pin_y
    set feed_sum [expr {$feed_sum + [feed_delay [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]]}]
  }
  set feed_mean [expr {$feed_sum / [llength $srams]}]
  set levels {}
  set net [$gate_clock getNet]
  while {$net ne "" && $net ne "NULL" && $net ne $tree_net && $net ne $root_net} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {![string match branch_delay_* [$driver getName]]} { lappend levels $net }
    set net [driver_input $net]
  }
  set best_net ""
  set best_error ""
  set best_estimate ""
  foreach net $levels {
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    sta::find_timing
    set arrival [net_arrival $gate_output]
    if {$arrival eq ""} {
      puts "SRAM gates: $gate_name clocked from [$net getName] has no output arrival"
      continue
    }
    set estimate [expr {$arrival + $feed_mean}]
    puts [format "SRAM gates: %s clocked from %s, output at %.1f ps, feed estimated at %.1f ps" $gate_name \
      [$net getName] $arrival $estimate]
    if {$best_error eq "" || abs($estimate - $wanted) < $best_error} {
      set best_net $net
      set best_error [expr {abs($estimate - $wanted)}]
      set best_estimate $estimate
    }
  }
  if {$best_net eq ""} { error "cts: no clock level for $gate_name among [llength $levels] levels" }
  $gate_clock disconnect
  $gate_clock connect $best_net
  estimate_parasitics -placement
  sta::find_timing
  puts [format "SRAM gates: %s takes its clock from %s, feed estimated at %.1f ps against %.1f wanted" $gate_name \
    [$best_net getName] $best_estimate $wanted]
}

set index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set top $root
  lassign [$inst getLocation] sram_x sram_y
  set master [$inst getMaster]
  if {$root eq $root_net} {
    set unit [lindex [split [$inst getName] .] 0]
    set top [[[$block findInst clock_branch_[string map {\\ {} [ _ ] {}} $unit]] findITerm Y] getNet]
  }
  set pin_x [expr {[$inst getOrient] eq "MY" ? $sram_x + [$master getWidth] + round(1.0 * $dbu) : $sram_x - round(2.0 * $dbu)}]
  set pin_y [expr {$sram_y + [$master getHeight] - round(1.0 * $dbu)}]

  # nets above the nearest register of the same tree
  set candidates [list $top]
  set best_distance ""
  set nearest ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    set net [[$other findITerm CLK] getNet]
    set chain {}
    while {$net ne "" && $net ne "NULL" && $net ne $top && $net ne $root_net} {
      lappend chain $net
      set net [driver_input $net]
    }
    if {$net ne $top} continue
    set best_distance $distance
    set nearest $other
    set candidates [concat [list $top] $chain]
  }

  # an SRAM that no gate stops may also take a level of the trunk above its branch buffer
  if {$root eq $root_net} {
    set net [driver_input $top]
    while {$net ne "" && $net ne "NULL"} {
      lappend candidates $net
      if {$net eq $root_net} break
      set net [driver_input $net]
    }
  }

  set feed $top
  set feed_error ""
  set feed_estimate ""
  # a branch delay buffer is too weak to take an SRAM driver as well, which came in about 20 ps late on its
  # output in a trial on R3's placement, so the feed is taken above it and gets a delay chain of its own
  # nor is a feed taken from the root net itself, since the rules report counts every net that a load of
  # the root net drives as trunk, to be routed on M6 and M7 only
  foreach net $candidates {
    if {$net eq $tree_net} continue
    set driver [driver_of $net]
    if {$driver ne "" && [string match branch_delay_* [$driver getName]]} continue
    set arrival [net_arrival $net]
    if {$arrival eq ""} continue
    lassign [[driver_of $net] getLocation] x y
    set estimate [expr {$arrival + [feed_delay [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]}]
    if {$feed_error eq "" || abs($estimate - $wanted) < $feed_error} {
      set feed $net
      set feed_error [expr {abs($estimate - $wanted)}]
      set feed_estimate $estimate
    }
  }

  # delay chain where the feed is still early
  lassign [[driver_of $feed] getLocation] driver_x driver_y
  set source $feed
  set delays 0
  if {$feed_estimate ne ""} {
    set delays [expr {max(0, int(($wanted - $feed_estimate) / 15.0))}]
  }
  for {set step 0} {$step < $delays} {incr step} {
    set delay [new_buffer sram_clock_delay_${index}_$step BUFx2_ASAP7_75t_SL $driver_x $driver_y]
    [$delay findITerm A] connect $source
    set source [odb::dbNet_create $block sram_clock_delay_${index}_${step}_net]
    $source setSigType CLOCK
    [$delay findITerm Y] connect $source
  }

  set driver [new_buffer sram_clock_driver_$index BUFx16f_ASAP7_75t_SL $driver_x $driver_y]
  [$driver findITerm A] connect $source
  set wire_net [odb::dbNet_create $block sram_clock_wire_$index]
  $wire_net setSigType CLOCK
  [$driver findITerm Y] connect $wire_net
  assign_ndr -ndr clock_trunk -net [$wire_net getName]
  set buffer [new_buffer sram_clock_buffer_$index BUFx6f_ASAP7_75t_SL $pin_x $pin_y]
  [$buffer findITerm A] connect $wire_net
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts [format "SRAM clocks: %s fed from %s, %d delay buffers, estimated at %.1f ps" \
    [$inst getName] [$feed getName] $delays [expr {$feed_estimate eq "" ? 0.0 : $feed_estimate + 15.0 * $delays}]]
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
