source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/floorplan.odb
source $::env(FLOW_DIR)/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M9 straps and stacked vias
# the M9 straps keep the 1 um spacing that the layer asks of 2 um wires, and their pitch is a whole number
# of reserved-track periods. The rails reach them through stacks of two cuts, so M3 to M7 keep their tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.072 -pitch 6.144 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1

# SRAM power pins on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 2 -max_rows 1

pdngen

# M8 straps over the rails
# pdngen refuses an M8 layer that runs parallel to the rails without a connection to them (PDN-0179), so
# each rail gets an M8 strap of its own net drawn over it. The stacks already have an M8 pad on the rail,
# which joins the strap to M9.
set m2 [[ord::get_db_tech] findLayer M2]
set m8 [[ord::get_db_tech] findLayer M8]
set half_strap [expr {round(0.095 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m2} {
        lappend rails [list [$sbox xMin] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMax]]
      }
    }
  }
  set straps [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail x1 y x2
    odb::dbSBox_create $straps $m8 $x1 [expr {$y - $half_strap}] $x2 [expr {$y + $half_strap}] STRIPE
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

# reserved tracks
# one M6 and one M7 track in every group of four is kept free for the modem buses that cross the block.
# The phase is the one that meets the fewest power via pads, and a group whose track meets a pad takes
# the nearest free track of the group instead.
proc power_pads {layer_name} {
  set spans {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
            lappend spans [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  return $spans
}

set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]

  array unset blocked
  foreach pad [power_pads $layer_name] {
    lassign $pad x1 y1 x2 y2
    set low [expr {($horizontal ? $y1 : $x1) - $half_width}]
    set high [expr {($horizontal ? $y2 : $x2) + $half_width}]
    set first [expr {int(floor(double($low - $origin) / $step)) + 1}]
    set last [expr {int(ceil(double($high - $origin) / $step)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set blocked($index) 1
    }
  }
  set hits {0 0 0 0}
  foreach index [array names blocked] {
    lset hits [expr {$index % 4}] [expr {[lindex $hits [expr {$index % 4}]] + 1}]
  }
  set phase [lsearch $hits [tcl::mathfunc::min {*}$hits]]

  set shifted 0
  set unresolved 0
  for {set group 0} {4 * $group < [llength $tracks]} {incr group} {
    set chosen [expr {4 * $group + $phase}]
    if {[info exists blocked($chosen)]} {
      incr unresolved
      foreach offset {1 -1 2 -2 3 -3} {
        set candidate [expr {$chosen + $offset}]
        if {$candidate / 4 == $group && $candidate < [llength $tracks] && ![info exists blocked($candidate)]} {
          set chosen $candidate
          incr shifted
          incr unresolved -1
          break
        }
      }
    }
    if {$chosen >= [llength $tracks]} continue
    set track [lindex $tracks $chosen]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
  }
  puts "reserved tracks: $layer_name phase $phase, $group groups, $shifted shifted, $unresolved on power via pads"
}

write_db $::env(STAGE_DIR)/pdn.odb
