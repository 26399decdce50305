set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set committed_list $::env(FLOW_DIR)/spares.csv
set fresh_list $::env(STAGE_DIR)/${name}.spares.csv
set tie_master TIELOx1_ASAP7_75t_R
set flop_master SDFHx1_ASAP7_75t_R

proc apportion {total weights} {
  set sum [tcl::mathop::+ 0.0 {*}$weights]
  set shares {}
  set remainders {}
  set index 0
  foreach weight $weights {
    set exact [expr {$sum > 0 ? $total * $weight / $sum : 0.0}]
    lappend shares [expr {int($exact)}]
    lappend remainders [list $index [expr {$exact - int($exact)}]]
    incr index
  }
  set left [expr {$total - [tcl::mathop::+ 0 {*}$shares]}]
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    set index [lindex $entry 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  return $shares
}

if {$quick} {
  # the quick placement takes the committed spares, because clusters sized on its own placement would
  # differ from the list that the checks read
  set plan {}
  set file [open $committed_list]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] spare master x y tie domain
    lappend plan $spare $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $tie $domain
  }
  close $file
} else {
  # kinds in the netlist
  # every gate function with 2% or more of the gates is taken, each in its most used drive and flavour.
  # The kit has no 2:1 multiplexer, so AO22 stands in for it.
  set excluded {SDFH DFFHQN DFFLQN ASYNC_DFFH ICG TIEHI TIELO DECAP FILLER}
  set cells 0
  set gates 0
  array set function_count {}
  array set master_count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function]} continue
    if {$function in $excluded || [string match HB* $function]} continue
    incr gates
    incr function_count($function)
    incr master_count([$master getName])
  }
  set kinds {}
  set kind_weights {}
  foreach function [lsort [array names function_count]] {
    if {$function_count($function) < 0.02 * $gates && $function ne "AO22"} continue
    set best ""
    foreach master [lsort [array names master_count]] {
      if {![string match ${function}x* $master]} continue
      if {$best eq "" || $master_count($master) > $master_count($best)} { set best $master }
    }
    lappend kinds $best
    lappend kind_weights $function_count($function)
  }
  set named {}
  foreach function {NAND2 NOR2 INV BUF AND2 AO21 OA211 XOR2 AO22} {
    foreach kind $kinds {
      if {[string match ${function}x* $kind]} { lappend named $kind }
    }
  }
  if {[llength $named] != 9} { error "spares: the netlist lacks one of the named kinds, found $named" }

  # counts
  set spare_total [expr {round(0.015 * $cells)}]
  set flop_total {core_clk 96 fabric_clk 32}
  set gate_total [expr {$spare_total - [tcl::mathop::+ {*}[dict values $flop_total]]}]

  # keep-outs: every macro with a margin, and the channel on its pin edge
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round(5.0 * $dbu)}]
    set channel [expr {round(([[$inst getMaster] getName] eq "fakeram7_64x256" ? 14.04 : 10.368) * $dbu)}]
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    if {[$inst getOrient] eq "MY"} {
      set x2 [expr {max($x2, [$box xMax] + $channel)}]
    } else {
      set x1 [expr {min($x1, [$box xMin] - $channel)}]
    }
    lappend keepouts [list $x1 [expr {[$box yMin] - $margin}] $x2 [expr {[$box yMax] + $margin}]]
  }

  # chained flops by domain, from the record that stitching wrote
  set chained_domain {}
  set file [open $::env(STAGE_DIR)/$name.chains]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      set domain [lindex $line 2]
    } elseif {[string trim $line] ne ""} {
      dict set chained_domain [string trim $line] $domain
    }
  }
  close $file

  # north centre: the sequencer, the register file and the core side of the configuration
  set north_x {}
  set north_y {}
  foreach inst [$block getInsts] {
    if {![regexp {^(regs|sequencer|core_cfg)\.} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend north_x $x
    lappend north_y $y
  }
  set north [list [tcl::mathfunc::min {*}$north_x] [tcl::mathfunc::min {*}$north_y] \
    [tcl::mathfunc::max {*}$north_x] [tcl::mathfunc::max {*}$north_y]]
  set north_um [lmap value $north {expr {$value / double($dbu)}}]
  puts [format "spares: north centre %.1f %.1f to %.1f %.1f um" {*}$north_um]

  # bins
  set columns 10
  set rows 8
  set bin_width [expr {double([$core dx]) / $columns}]
  set bin_height [expr {double([$core dy]) / $rows}]
  set bins {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set bin x${column}y$row
      lappend bins $bin
      set bin_cells($bin) 0
      set bin_sum_x($bin) 0
      set bin_sum_y($bin) 0
      set bin_members($bin) {}
      set bin_flops($bin,core_clk) 0
      set bin_flops($bin,fabric_clk) 0
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
    set bin x${column}y$row
    incr bin_cells($bin)
    incr bin_sum_x($bin) $x
    incr bin_sum_y($bin) $y
    lappend bin_members($bin) $x $y
    if {[dict exists $chained_domain [$inst getName]]} {
      incr bin_flops($bin,[dict get $chained_domain [$inst getName]])
    }
  }

  # weights
  # a bin's cells count twice where its centre lies in the north centre. A bin with fewer than 800 cells,
  # about 12 spares, or with none clear of the keep-outs (the bank channel) gets no cluster. A cluster
  # stands on the cell nearest its bin's centroid that lies clear of every keep-out.
  lassign $north north_x1 north_y1 north_x2 north_y2
  set clusters {}
  set gate_weights {}
  set core_weights {}
  set fabric_weights {}
  foreach bin $bins {
    if {$bin_cells($bin) < 800} continue
    set mean_x [expr {$bin_sum_x($bin) / $bin_cells($bin)}]
    set mean_y [expr {$bin_sum_y($bin) / $bin_cells($bin)}]
    set best ""
    foreach {x y} $bin_members($bin) {
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set bin_target($bin) [list $x $y]
      }
    }
    if {$best eq ""} continue

    regexp {x([0-9]+)y([0-9]+)} $bin -> column row
    set center_x [expr {[$core xMin] + ($column + 0.5) * $bin_width}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $bin_height}]
    set inside_x [expr {$center_x >= $north_x1 && $center_x <= $north_x2}]
    set inside_y [expr {$center_y >= $north_y1 && $center_y <= $north_y2}]
    set factor [expr {$inside_x && $inside_y ? 2 : 1}]
    lappend clusters $bin
    lappend gate_weights [expr {$factor * $bin_cells($bin)}]
    lappend core_weights [expr {$factor * $bin_flops($bin,core_clk)}]
    lappend fabric_weights $bin_flops($bin,fabric_clk)
  }
  set gate_shares [apportion $gate_total $gate_weights]
  set core_shares [apportion [dict get $flop_total core_clk] $core_weights]
  set fabric_shares [apportion [dict get $flop_total fabric_clk] $fabric_weights]

  # clusters
  # the spares of a cluster are laid out around its cell in rows of 8 um for the legalizer
  set plan {}
  set width [expr {round(8.0 * $dbu)}]
  foreach bin $clusters gate_count $gate_shares core_count $core_shares fabric_count $fabric_shares {
    lassign $bin_target($bin) target_x target_y
    set masters {}
    set rest $gate_count
    if {$gate_count >= [llength $named]} {
      set masters $named
      set rest [expr {$gate_count - [llength $named]}]
    }
    foreach kind $kinds share [apportion $rest $kind_weights] {
      lappend masters {*}[lrepeat $share $kind]
    }
    set domains [lrepeat [llength $masters] ""]
    lappend masters {*}[lrepeat $core_count $flop_master] {*}[lrepeat $fabric_count $flop_master]
    lappend domains {*}[lrepeat $core_count core_clk] {*}[lrepeat $fabric_count fabric_clk]

    set offset 0
    set line 0
    set index 0
    array unset kind_used
    foreach master $masters domain $domains {
      set kind [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
      set number [expr {[info exists kind_used($kind)] ? $kind_used($kind) : 0}]
      set kind_used($kind) [expr {$number + 1}]
      set step [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
      set x [expr {$target_x - $width / 2 + $offset}]
      set y [expr {$target_y + $step * $row_height}]
      lappend plan spare_${bin}_${kind}_$number $master $x $y spare_${bin}_tie_[expr {$index / 8}] $domain
      incr offset [[$db findMaster $master] getWidth]
      if {$offset > $width} {
        set offset 0
        incr line
      }
      incr index
    }
  }
}

# cells and ties
# one tie cell serves at most eight spares of its cluster. Every input, the flops' clock, data, scan data
# and scan enable included, is tied low and every output is left open.
set spares {}
foreach {spare master x y tie domain} $plan {
  if {[$block findInst $tie] eq "NULL"} {
    set tie_inst [odb::dbInst_create $block [$db findMaster $tie_master] $tie]
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [string map {_tie_ _low_} $tie]]
    [$tie_inst findITerm L] connect $tie_net
  }
  set tie_net [$block findNet [string map {_tie_ _low_} $tie]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $spare]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
  }
  lappend spares $inst $tie $domain
}
global_connect

# a dont_touch flop stops the clock tree builder (ODB-0370), so only the gates and ties carry it
foreach {inst tie domain} $spares {
  if {[[$inst getMaster] getName] ne $flop_master} { $inst setDoNotTouch 1 }
  [$block findInst $tie] setDoNotTouch 1
}
detailed_placement

# list
set file [open $fresh_list w]
puts $file "# written by flow/spares.tcl as $fresh_list; make spares-list keeps the place stage's list as\
  flow/spares.csv, and make check-spares-list compares the two"
puts $file "name,master,x_um,y_um,tie,domain"
array unset by_kind
foreach {inst tie domain} $spares {
  lassign [$inst getLocation] x y
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tie $domain]
  incr by_kind([string trim "[[$inst getMaster] getName] $domain"])
}
close $file
foreach kind [lsort [array names by_kind]] {
  puts "spares: $by_kind($kind) $kind"
}
puts "spares: [expr {[llength $spares] / 3}] spares written to $fresh_list"
