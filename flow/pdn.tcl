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

# macro outlines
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

# V8 cut pitch
# pdngen gives every via of a stack the one cut pitch of its connect. 78 nm suits V6, but two V8 cuts
# then stand 38 nm apart where V8 needs 57 nm, so the M8 to M9 vias take a 114 nm pitch. The M9 pad
# keeps the strap's width, since a pad that stands past the strap leaves edges under the 40 nm length.
set widened 0
foreach via [$block getVias] {
  if {![string match via8_9_* [$via getName]] || ![$via hasParams]} continue
  set params [$via getViaParams]
  set spacing [expr {round(0.074 * $dbu)}]
  if {[$params getNumCutCols] > 1} {
    set growth [expr {([$params getNumCutCols] - 1) * ($spacing - [$params getXCutSpacing])}]
    $params setXCutSpacing $spacing
    $params setXTopEnclosure [expr {max(0, [$params getXTopEnclosure] - $growth / 2)}]
  }
  if {[$params getNumCutRows] > 1} {
    set growth [expr {([$params getNumCutRows] - 1) * ($spacing - [$params getYCutSpacing])}]
    $params setYCutSpacing $spacing
    $params setYTopEnclosure [expr {max(0, [$params getYTopEnclosure] - $growth / 2)}]
  }
  $via setViaParams $params
  incr widened
}
puts "grid: $widened M8 to M9 via definitions at a 114 nm cut pitch"

# pads on M6 and M7
# a pad wider than a track across its layer's direction asks 72 nm of a bus wire on a reserved track
# rather than 32 nm, so the V5, V6 and V7 vias get one cut with pads of track width, stretched along the
# layer to its minimum area. The V6 and V7 pads on M7 are the same upright 32 by 70 nm shape, because
# M7 may not bend and a flat pad there would be under the layer's 44 nm vertical width.
set narrowed 0
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[string match via5_6_* [$via getName]]} {
    $params setXTopEnclosure [expr {round(0.023 * $dbu)}]
    $params setYTopEnclosure 0
  } elseif {[string match via6_7_* [$via getName]]} {
    $params setNumCutCols 1
    $params setNumCutRows 1
    $params setXBottomEnclosure [expr {round(0.019 * $dbu)}]
    $params setYBottomEnclosure 0
    $params setXTopEnclosure 0
    $params setYTopEnclosure [expr {round(0.019 * $dbu)}]
  } elseif {[string match via7_8_* [$via getName]]} {
    $params setNumCutCols 1
    $params setNumCutRows 1
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure [expr {round(0.019 * $dbu)}]
    $params setXTopEnclosure [expr {round(0.011 * $dbu)}]
    $params setYTopEnclosure 0
  } else {
    continue
  }
  $via setViaParams $params
  incr narrowed
}
puts "grid: $narrowed M5 to M8 via definitions with pads of track width"

# rail stacks on one M6 track
# the rails lie on the 0.27 um row grid, off the 0.064 um M6 tracks, and pdngen joins a rail stack's vias
# with patches, so each stack blocks two or three tracks. Above M3 every via of the stack moves onto the
# nearest M6 track, on a short M3 jog, and the patches go, so that it blocks one. The V4 and V5 pads,
# which stand a few nm apart in x, are then joined on M5 by one rectangle, because M5 may not bend.
set m3 [[ord::get_db_tech] findLayer M3]
set m5 [[ord::get_db_tech] findLayer M5]
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set m6_tracks [$m6_grid getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_step [expr {[lindex $m6_tracks 1] - $m6_origin}]
set moved 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set anchors {}
    set parts {}
    foreach sbox [$swire getWires] {
      if {[over_macro $sbox]} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        if {[string match via6_7_* [$via getName]]} { lappend anchors $sbox }
        if {[regexp -nocase {^(via23|via34|via45|via5_6|via7_8|via8_9)} [$via getName]]} { lappend parts $sbox }
      } elseif {[[$sbox getTechLayer] getName] in {M4 M5 M6 M7} && \
                [$sbox xMax] - [$sbox xMin] < 300 && [$sbox yMax] - [$sbox yMin] < 300} {
        lappend parts $sbox
      }
    }
    array unset near
    foreach sbox $parts {
      set key [expr {(([$sbox xMin] + [$sbox xMax]) / 2) / 500}],[expr {(([$sbox yMin] + [$sbox yMax]) / 2) / 100}]
      lappend near($key) $sbox
    }
    foreach anchor $anchors {
      lassign [$anchor getViaXY] x anchor_y
      set track_y [expr {$m6_origin + round(double($anchor_y - $m6_origin) / $m6_step) * $m6_step}]
      if {$track_y != $anchor_y} {
        odb::dbSBox_create $swire [$anchor getBlockVia] $x $track_y STRIPE
        odb::dbSBox_destroy $anchor
      }
      set rail_y ""
      set members {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$x / 500 + $dx}],[expr {$anchor_y / 100 + $dy}]
          if {![info exists near($key)]} continue
          foreach sbox $near($key) {
            if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $x) > 200} continue
            if {abs(([$sbox yMin] + [$sbox yMax]) / 2 - $anchor_y) > 90} continue
            lappend members $sbox
          }
        }
      }
      set half_jog 0
      set m5_box {}
      foreach sbox $members {
        if {![$sbox isVia]} {
          odb::dbSBox_destroy $sbox
          continue
        }
        set via [$sbox getBlockVia]
        lassign [$sbox getViaXY] via_x via_y
        if {[string match -nocase via23* [$via getName]]} {
          set rail_y $via_y
          continue
        }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m3} { set half_jog [expr {max($half_jog, ([$shape xMax] - [$shape xMin]) / 2)}] }
          if {[$shape getTechLayer] eq $m5} {
            set corners [list [expr {$via_x + [$shape xMin]}] [expr {$track_y + [$shape yMin]}] \
              [expr {$via_x + [$shape xMax]}] [expr {$track_y + [$shape yMax]}]]
            if {$m5_box eq ""} {
              set m5_box $corners
            } else {
              set m5_box [list [expr {min([lindex $m5_box 0], [lindex $corners 0])}] \
                [expr {min([lindex $m5_box 1], [lindex $corners 1])}] \
                [expr {max([lindex $m5_box 2], [lindex $corners 2])}] \
                [expr {max([lindex $m5_box 3], [lindex $corners 3])}]]
            }
          }
        }
        if {$via_y != $track_y} {
          odb::dbSBox_create $swire $via $via_x $track_y STRIPE
          odb::dbSBox_destroy $sbox
        }
      }
      if {$m5_box ne ""} {
        odb::dbSBox_create $swire $m5 {*}$m5_box STRIPE
      }
      if {$rail_y ne "" && $half_jog > 0 && $rail_y != $track_y} {
        odb::dbSBox_create $swire $m3 [expr {$x - $half_jog}] [expr {min($rail_y, $track_y) - 17}] \
          [expr {$x + $half_jog}] [expr {max($rail_y, $track_y) + 17}] STRIPE
        incr moved
      }
    }
  }
}
puts "grid: $moved stacks moved onto M6 tracks"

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

# M8 patches on the SRAM stacks
# pdngen centres the vias of an SRAM stack a few nm apart in y, so the V7 pad would stand past the V8 pad
# and pdngen's patch with edges under M8's 40 nm length. One rectangle over all of them takes their place.
set m8_shapes {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![over_macro $sbox]} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![regexp {^via[78]_[89]_} [$via getName]]} continue
        lassign [$sbox getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend m8_shapes [list $swire [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] [string match via7_8_* [$via getName]]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m8 && [$sbox xMax] - [$sbox xMin] < 300 && [$sbox yMax] - [$sbox yMin] < 300} {
        lappend m8_shapes [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
      }
    }
  }
}
array unset m8_near
foreach shape $m8_shapes {
  lassign $shape swire x1 y1 x2 y2
  lappend m8_near([expr {($x1 + $x2) / 2 / 500}],[expr {($y1 + $y2) / 2 / 500}]) $shape
}
set patched 0
foreach shape $m8_shapes {
  lassign $shape swire x1 y1 x2 y2 anchor
  if {!$anchor} continue
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set box [list $x1 $y1 $x2 $y2]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / 500 + $dx}],[expr {$y / 500 + $dy}]
      if {![info exists m8_near($key)]} continue
      foreach other $m8_near($key) {
        lassign $other other_swire ox1 oy1 ox2 oy2
        if {$other_swire ne $swire} continue
        if {abs(($ox1 + $ox2) / 2 - $x) > 150 || abs(($oy1 + $oy2) / 2 - $y) > 100} continue
        set box [list [expr {min([lindex $box 0], $ox1)}] [expr {min([lindex $box 1], $oy1)}] \
          [expr {max([lindex $box 2], $ox2)}] [expr {max([lindex $box 3], $oy2)}]]
      }
    }
  }
  odb::dbSBox_create $swire $m8 {*}$box STRIPE
  incr patched
}
puts "grid: $patched SRAM stacks patched on M8"

check_power_grid -net VDD
check_power_grid -net VSS

# reserved tracks
# one M6 and one M7 track in every group of four is kept free for the modem buses that cross the block.
# A track counts as free only where a bus wire on it keeps the spacing table's distance from every pad.
# The phase is the one that meets the fewest power via pads, of the rails and the SRAMs alike, and pins,
# and a group whose track meets a pad takes the nearest free track of the group instead.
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

proc pin_shapes {layer_name} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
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

  # a pin ends inside the block, and a bus wire beside that end needs the end-of-line rule's reach of 40 nm
  # (SPACING 0.03 ENDOFLINE 0.0375 WITHIN 0.04 on M6 and M7 in the technology LEF), not the 32 nm of two
  # parallel wires. With 32 nm the core_clk pin's neighbouring M7 track was reserved, and the detailed router
  # kept one marker at the pin's end through every iteration, routing the nets around it again each time.
  set pins [pin_shapes $layer_name]
  array unset blocked
  foreach pad [concat [power_pads $layer_name 0] $pins] {
    lassign $pad x1 y1 x2 y2
    set spacing [expr {min($x2 - $x1, $y2 - $y1) > 32 ? 72 : 32}]
    if {$pad in $pins} { set spacing [expr {max($spacing, 40)}] }
    set low [expr {($horizontal ? $y1 : $x1) - $half_width - $spacing}]
    set high [expr {($horizontal ? $y2 : $x2) + $half_width + $spacing}]
    set first [expr {int(floor(double($low - $origin) / $step)) + 1}]
    set last [expr {int(ceil(double($high - $origin) / $step)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set blocked($index) 1
    }
  }
  array unset rail_blocked
  foreach pad [concat [power_pads $layer_name 1] $pins] {
    lassign $pad x1 y1 x2 y2
    set spacing [expr {min($x2 - $x1, $y2 - $y1) > 32 ? 72 : 32}]
    if {$pad in $pins} { set spacing [expr {max($spacing, 40)}] }
    set low [expr {($horizontal ? $y1 : $x1) - $half_width - $spacing}]
    set high [expr {($horizontal ? $y2 : $x2) + $half_width + $spacing}]
    set first [expr {int(floor(double($low - $origin) / $step)) + 1}]
    set last [expr {int(ceil(double($high - $origin) / $step)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set rail_blocked($index) 1
    }
  }

  set hits {0 0 0 0}
  foreach index [array names blocked] {
    lset hits [expr {$index % 4}] [expr {[lindex $hits [expr {$index % 4}]] + 1}]
  }
  set phase [lsearch $hits [tcl::mathfunc::min {*}$hits]]

  set shifted 0
  set unresolved 0
  set on_rails 0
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

    # where every track of the group meets a pad, the track takes the place of SRAM stacks, which have
    # many neighbours on their pin, rather than of a rail's, which are all at the one height
    if {[info exists blocked($chosen)]} {
      foreach offset {0 1 -1 2 -2 3 -3} {
        set candidate [expr {$chosen + $offset}]
        if {$candidate / 4 == $group && $candidate < [llength $tracks] && ![info exists rail_blocked($candidate)]} {
          set chosen $candidate
          break
        }
      }
    }
    # a short last group still reserves one of its tracks
    if {$chosen >= [llength $tracks]} {
      for {set chosen [expr {[llength $tracks] - 1}]} {$chosen >= 4 * $group} {incr chosen -1} {
        if {![info exists blocked($chosen)]} break
      }
      if {$chosen < 4 * $group} { set chosen [expr {[llength $tracks] - 1}] }
    }
    if {[info exists rail_blocked($chosen)]} { incr on_rails }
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
  puts "reserved tracks: $layer_name phase $phase, $group groups, $shifted shifted, $unresolved without a clear track,\
    $on_rails of them within spacing of a rail stack or pin"
}

# SRAM stacks on reserved tracks
# only a group in which every track meets a pad can leave an SRAM stack on its reserved track, and such a
# stack is removed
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
        set clearance [expr {$track_half_width($layer_name) + \
          (min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) > 32 ? 72 : 32)}]
        if {$track_horizontal($layer_name)} {
          set low [expr {$y + [$shape yMin] - $clearance}]
          set high [expr {$y + [$shape yMax] + $clearance}]
        } else {
          set low [expr {$x + [$shape xMin] - $clearance}]
          set high [expr {$x + [$shape xMax] + $clearance}]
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
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![over_macro $sbox]} continue
      if {[$sbox xMax] - [$sbox xMin] > 2500 || [$sbox yMax] - [$sbox yMin] > 2500} continue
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

# stacks per SRAM supply pin, counted at their M4 to M5 via
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set counts {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set stacks 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![string match -nocase via45* [$via getName]]} continue
        lassign [$sbox getViaXY] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr stacks }
      }
    }
    lappend counts "[$net getName] $stacks"
  }
  puts "SRAM stacks: [$inst getName] [join $counts {, }]"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/pdn.odb
