read_db $::env(STAGE_DIR)/pdn.odb

# feed points where the M9 straps meet the north and south edges and the M8 straps meet the west and
# east edges, written as the power.sources table of the sign-off configuration
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset 0.1
set out [open $::env(STAGE_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M9" && [$sbox yMin] <= [$die yMin] && [$sbox yMax] >= [$die yMax]} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2 / $dbu}]
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$die yMin] / $dbu + $inset}]]
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$die yMax] / $dbu - $inset}]]
      }
      if {$layer eq "M8"} {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2 / $dbu}]
        if {[$sbox xMin] <= [$core xMin]} {
          lappend points [format {["M8", %.3f, %.3f]} [expr {[$sbox xMin] / $dbu + $inset}] $y]
        }
        if {[$sbox xMax] >= [$core xMax]} {
          lappend points [format {["M8", %.3f, %.3f]} [expr {[$sbox xMax] / $dbu - $inset}] $y]
        }
      }
    }
  }
  puts $out "sources.$net_name = \["
  foreach point [lsort -dictionary $points] {
    puts $out "  $point,"
  }
  puts $out "\]"
  puts "power sources: $net_name [llength $points] points"
}
close $out
