# start footprints and drawn guides for the ECO's later rounds; the placement round has its own copy

set padded {}
foreach name $padded_masters { dict set padded $name 1 }
set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]

proc pad_of {inst} {
  expr {[dict exists $::padded [[$inst getMaster] getName]] ? $::site : 0}
}

# resized start cells whose new width meets a row neighbour (tap cells too), a padding or a row end
proc footprint_misses {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] && ![string match ENDCAP* $type]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [pad_of $inst] $inst]
  }
  set row_spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    set start_master [[ord::get_db] findMaster [lindex [dict get $::start_cells $name] 0]]
    set master [$inst getMaster]
    if {$master eq $start_master || [$master getWidth] == [$start_master getWidth]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set pad [pad_of $inst]
    set in_row 0
    foreach span [dict get $row_spans [$box yMin]] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} { set in_row 1 }
    }
    set hit [expr {!$in_row}]
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell o0 o1 other_pad other
      if {$other eq $inst} continue
      if {($x0 - $pad < $o1 && $o0 < $x1 + $pad) || ($o0 - $other_pad < $x1 && $x0 < $o1 + $other_pad)} {
        set hit 1
        break
      }
    }
    if {$hit} { lappend misses $inst }
  }
  return $misses
}

# the start master's drive in the flavour that the repair chose, where the kit has it
proc start_width_master {inst} {
  set start_name [lindex [dict get $::start_cells [$inst getName]] 0]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  regsub {_ASAP7_75t_[A-Z]+$} $start_name "_ASAP7_75t_$flavour" name
  if {[[ord::get_db] findMaster $name] eq "NULL"} { set name $start_name }
  return $name
}

proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} { return [list $low $line] }
    set low $line
  }
  return [list $low [expr {$low + ([lindex $lines 1] - [lindex $lines 0])}]]
}

proc add_guide {net layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $layer $box 0
}

# a net without wires or guides is left open by the detailed router without a warning, and the incremental
# route gives none to some nets. Each gets M1 and M2 at each pin's gcell and an L from the driver's gcell
# to each load's, horizontal on M2 and vertical on M3.
proc draw_missing_guides {summary} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  foreach net [unguided_nets] {
    set driver ""
    set boxes {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lassign [gcell_span $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
      lassign [gcell_span $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
      lappend boxes [list $x0 $y0 $x1 $y1]
      if {[$pin isOutputSignal]} { set driver [list $x0 $y0 $x1 $y1] }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} { error "net [$net getName] has no driver cell for its guides" }
    lassign $driver dx0 dy0 dx1 dy1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      add_guide $net $m1 $x0 $y0 $x1 $y1
      add_guide $net $m2 $x0 $y0 $x1 $y1
      add_guide $net $m2 [expr {min($dx0, $x0)}] $dy0 [expr {max($dx1, $x1)}] $dy1
      add_guide $net $m3 $x0 [expr {min($dy0, $y0)}] $x1 [expr {max($dy1, $y1)}]
    }
    puts $summary "guides drawn for [$net getName]"
  }
  set unguided [unguided_nets]
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route: [lrange [lmap net $unguided { $net getName }] 0 9]"
  }
}
