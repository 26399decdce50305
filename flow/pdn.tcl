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
# of reserved-track periods. The rails reach them through stacks of single cuts. Two cuts side by side
# stand 34 nm apart, under the 45 nm that V6 needs, and a wider pitch would grow the pads onto the
# reserved tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.072 -pitch 6.144 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch {0.078 0.078}

# SRAM power pins on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 2 -max_rows 1 -cut_pitch {0.078 0.078}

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
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {sbox} {
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

proc power_pads {layer_name {skip_macros 0}} {
  set spans {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        if {$skip_macros && [over_macro $sbox]} continue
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
  foreach pad [power_pads $layer_name 1] {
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
    set reserved_track($layer_name,$chosen) 1
    set track [lindex $tracks $chosen]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
  }
  set track_origin($layer_name) $origin
  set track_step($layer_name) $step
  set track_horizontal($layer_name) $horizontal
  set track_half_width($layer_name) $half_width
  puts "reserved tracks: $layer_name phase $phase, $group groups, $shifted shifted, $unresolved on power via pads"
}

# SRAM stacks on reserved tracks
# the tracks are chosen around the rail stacks only. A macro's stack whose pad lands on a reserved track
# is removed, because each SRAM supply pin has many stripes and every stripe meets several straps.
array unset doomed
set victims {}
set kept 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![over_macro $sbox]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      set hit 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq "NULL"} continue
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni {M6 M7}} continue
        if {$track_horizontal($layer_name)} {
          set low [expr {$y + [$shape yMin] - $track_half_width($layer_name)}]
          set high [expr {$y + [$shape yMax] + $track_half_width($layer_name)}]
        } else {
          set low [expr {$x + [$shape xMin] - $track_half_width($layer_name)}]
          set high [expr {$x + [$shape xMax] + $track_half_width($layer_name)}]
        }
        set first [expr {int(floor(double($low - $track_origin($layer_name)) / $track_step($layer_name))) + 1}]
        set last [expr {int(ceil(double($high - $track_origin($layer_name)) / $track_step($layer_name))) - 1}]
        for {set index $first} {$index <= $last} {incr index} {
          if {[info exists reserved_track($layer_name,$index)]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} {
        lappend doomed([$net getName],[expr {$x / 1000}],[expr {$y / 1000}]) \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# the rest of each removed stack, found by its overlap with the via that hit
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![over_macro $sbox]} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![$sbox isVia] && [expr {[$sbox xMax] - [$sbox xMin]}] > 1000} continue
      set stacked 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [$net getName],[expr {$x / 1000 + $dx}],[expr {$y / 1000 + $dy}]
          if {![info exists doomed($key)]} continue
          foreach hit_box $doomed($key) {
            lassign $hit_box x1 y1 x2 y2
            if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
              set stacked 1
            }
          }
        }
      }
      if {$stacked} {
        lappend victims $sbox
      } else {
        incr kept
      }
    }
  }
}
foreach sbox $victims {
  odb::dbSBox_destroy $sbox
}
puts "reserved tracks: [llength $victims] SRAM stack shapes removed, $kept kept"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/pdn.odb
