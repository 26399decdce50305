source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/eco.odb
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]

# start fillers clear of the new cells go back with their names and places
# a new cell keeps one site clear on each side, since a pin-dense one needs it as padding and the refill
# below leaves padding open
set start_cells {}
set in [open $::env(STAGE_DIR)/start_cells.txt]
while {[gets $in line] >= 0} {
  dict set start_cells [lindex [split $line " "] 0] 1
}
close $in
set site [[lindex [$block getRows] 0] getSpacing]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set margin [expr {[dict exists $start_cells [$inst getName]] ? 0 : $site}]
  dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
}
set kept 0
set removed [open $::env(STAGE_DIR)/eco1_removed_fillers.txt w]
set in [open $::env(STAGE_DIR)/start_fillers.txt]
while {[gets $in line] >= 0} {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    puts $removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $in
close $removed
puts "eco1: $kept start fillers kept"

# the gaps left beside the new cells
filler_placement -prefix ECO1_FILL_ {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_pg.v
