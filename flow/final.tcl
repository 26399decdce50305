source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/trunk.odb
source $::env(FLOW_DIR)/rules.tcl

# SRAM supply stacks at the edge of an M9 strap
# pdngen puts an M4 to M9 stack wherever an SRAM supply pin on M4 meets an M9 strap of its net. Where the
# pin ends under the strap's edge, the overlap is narrower than the two-cut V8 via: its M9 pad then stands
# past the strap with edges under M9's 40 nm feature length (M9.L.1), and pdngen centres the V5, V6 and V7
# pads of the stack a few nm apart, so that M6 and M7 bend around them (M6.AUX.3, M7.AUX.3), as the ASAP7
# design rule manual states the rules in sections 3.16 and 3.18. Such a stack goes whole, vias and patches,
# from M4 up; the pin keeps the stacks under the full straps of its net, and the stage stops if a supply
# pin shape of an SRAM that had a stack would be left with none.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]

proc box_inside {inner outers} {
  lassign $inner x1 y1 x2 y2
  foreach outer $outers {
    lassign $outer ox1 oy1 ox2 oy2
    if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} { return 1 }
  }
  return 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macros {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# no SRAM supply pin shape on M4 that a stack reached before is left without one
proc bare_pins {block macro_boxes} {
  set m4 [[ord::get_db_tech] findLayer M4]
  foreach net_name {VDD VSS} {
    set vias($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![string match -nocase via45* [$via getName]]} continue
        lassign [$sbox getViaXY] x y
        if {[over_macros $x $y $macro_boxes]} { lappend vias($net_name) [list $x $y] }
      }
    }
  }
  set bare {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
      # the pin's shapes in the block's coordinates
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $m4} continue
        set reached 0
        foreach position $vias([$net getName]) {
          lassign $position x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend bare "[$inst getName] [[$iterm getMTerm] getName] [$rect xMin] [$rect yMin]"
        }
      }
    }
  }
  return $bare
}

set bare_before [bare_pins $block $macro_boxes]

set removed_stacks 0
set removed_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  # stacks whose V8 via has an M9 pad outside every strap of the net
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match via8_9_* [$via getName]]} continue
      lassign [$sbox getViaXY] x y
      if {![over_macros $x $y $macro_boxes]} continue
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m9} continue
        set pad [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
          [expr {$y + [$shape yMax]}]]
        if {![box_inside $pad $straps]} { lappend centres [list $x $y] }
      }
    }
  }
  if {![llength $centres]} continue
  array unset near
  foreach centre $centres {
    lassign $centre x y
    lappend near([expr {$x / 1000}],[expr {$y / 1000}]) $centre
  }
  # every via and every patch under 300 nm of the net within 150 nm in x and 100 nm in y of such a V8 via
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![regexp -nocase {^(via45|via5_6|via6_7|via7_8|via8_9)} [$via getName]]} continue
        lassign [$sbox getViaXY] x y
      } else {
        if {[$sbox xMax] - [$sbox xMin] >= 300 || [$sbox yMax] - [$sbox yMin] >= 300} continue
        if {[[$sbox getTechLayer] getName] ni {M5 M6 M7 M8}} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
      set hit 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$x / 1000 + $dx}],[expr {$y / 1000 + $dy}]
          if {![info exists near($key)]} continue
          foreach centre $near($key) {
            lassign $centre cx cy
            if {abs($x - $cx) <= 150 && abs($y - $cy) <= 100} { set hit 1 }
          }
        }
      }
      if {$hit} {
        odb::dbSBox_destroy $sbox
        incr removed_shapes
      }
    }
  }
  puts "sram stacks: $net_name: [llength $centres] stack(s) at the edge of an M9 strap taken out"
  incr removed_stacks [llength $centres]
}

set bare_after [bare_pins $block $macro_boxes]
set lost 0
foreach pin $bare_after {
  if {$pin ni $bare_before} {
    puts "sram stacks: $pin, a supply pin shape on M4, keeps no stack"
    incr lost
  }
}
if {$lost > 0} {
  error "sram stacks: $lost SRAM supply pin shape(s) lost their last stack"
}
puts "sram stacks: $removed_stacks stack(s), $removed_shapes shape(s) taken out; no SRAM supply pin shape lost its\
  last stack ([llength $bare_before] shape(s) on M4 had none to begin with)"

# fill
# every Vt flavour needs its own fillers, so that each gap keeps the implant of its neighbours
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# port names
# output buffering left two chain-end nets under the names of their scan_out ports, and the netlist writer
# prints such a net as the port itself, which gives the port two drivers. Those nets take a suffix.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  puts "final: net [$bterm getName] renamed [$bterm getName]_core, apart from its port"
  $net rename [$bterm getName]_core
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "final: net [$bterm getName] still shares its name with a port"
  }
}

# database, DEF and netlist
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_pg.v

