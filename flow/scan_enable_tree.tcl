set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

# enable pins as placed
# timing-driven placement and buffer_ports leave serial buffer chains on scan_en, which are taken out
set flop_pins {}
set gate_pins {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend gate_pins $iterm
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend flop_pins $iterm
    } else {
      error "scan enable tree: unexpected load [$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
}
foreach iterm [concat $flop_pins $gate_pins] {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
puts "scan enable tree: [llength $old_buffers] buffers removed, [llength $flop_pins] flop and [llength $gate_pins] gate enables"

proc new_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# recursive bisection
# each region is cut at its median across its longer side, so that every leaf has the same number of pins
# within one. A buffer stands at the centroid of its region at each depth in buffer_depths, and drives
# the buffers of the next listed depth below it. The upper levels cross the block, so they fan out by two
# to keep each net within about 130 um, and the small regions further down take four and then eight.
set buffer_depths {0 1 2 3 5 8}
set leaf_depth [lindex $buffer_depths end]
set tree_buffers {}
set tree_nets [list $port_net]

proc grow {pins depth driver} {
  global buffer_depths leaf_depth tree_buffers tree_nets
  if {$depth in $buffer_depths} {
    set level [lsearch $buffer_depths $depth]
    set name scan_enable_buffer_${level}_[llength [lsearch -all -index 0 $tree_buffers $level]]
    set buffer [new_buffer $name {*}[centroid $pins]]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    lappend tree_buffers [list $level $buffer]
    lappend tree_nets $net
    set driver $net
  }
  if {$depth == $leaf_depth} {
    foreach pin $pins {
      [lindex $pin 2] connect $driver
    }
    return
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $pins]
  set half [expr {[llength $sorted] / 2}]
  grow [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth + 1}] $driver
  grow [lrange $sorted $half end] [expr {$depth + 1}] $driver
}

set pins {}
foreach iterm $flop_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend pins [list $x $y $iterm]
}

# port buffer
# it stands in the row next to the pin, so the port itself drives only a short stub
set port_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set port_buffer [new_buffer scan_enable_port_buffer [$port_box xMin] \
  [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 270)}]]
set root_net [odb::dbNet_create $block scan_enable_port_net]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
lappend tree_nets $root_net
grow $pins 0 $root_net

# clock gate branch
# the tree stage moves the clock gates after this, so their enables hang from a buffer of their own at
# the root, on a net that later repairs may buffer again
set root [lindex [lsearch -inline -index 0 $tree_buffers 0] 1]
set gate_buffer [new_buffer scan_enable_gates {*}[$root getLocation]]
set gate_net [odb::dbNet_create $block scan_enable_gates_net]
[$gate_buffer findITerm A] connect [[$root findITerm Y] getNet]
[$gate_buffer findITerm Y] connect $gate_net
foreach iterm $gate_pins {
  $iterm connect $gate_net
}

# buffer sizes
# every buffer starts as a BUFx4f and is raised one size at a time while its loads see more than 80 ps of
# slew at SS, which keeps the enable's setup time near its table minimum
set sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set sized_buffers [concat [list $port_buffer $gate_buffer] [lmap entry $tree_buffers { lindex $entry 1 }]]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set raised 0
  foreach buffer $sized_buffers {
    set worst 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch $sizes [[$buffer getMaster] getName]]
    if {$worst > 80.0 && $size < [llength $sizes] - 1} {
      $buffer swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
      incr raised
    }
  }
  puts "scan enable tree: sizing pass $pass, $raised buffers raised"
  if {!$raised} break
}

# kept as built
# repair takes buffers out of scan_en while it is held constant and strings new ones on for slew, so the
# tree's nets and buffers are marked dont_touch. Their supply pins are joined first, because odb refuses
# a new connection on a dont_touch instance.
global_connect
foreach net $tree_nets {
  $net setDoNotTouch 1
}
$port_buffer setDoNotTouch 1
foreach entry $tree_buffers {
  [lindex $entry 1] setDoNotTouch 1
}

# the resizer refuses to start on estimates taken before the last swaps (EST-0104)
estimate_parasitics -placement

for {set level 0} {$level < [llength $buffer_depths]} {incr level} {
  set masters {}
  foreach entry [lsearch -all -inline -index 0 $tree_buffers $level] {
    dict incr masters [[[lindex $entry 1] getMaster] getName]
  }
  puts "scan enable tree: level $level, depth [lindex $buffer_depths $level], $masters"
}
puts "scan enable tree: [expr {[llength $tree_buffers] + 2}] buffers, [llength $flop_pins] flop enables in leaves of\
  [expr {[llength $flop_pins] / [llength [lsearch -all -index 0 $tree_buffers [expr {[llength $buffer_depths] - 1}]]]}]"
