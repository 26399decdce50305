# every clock gate is held open, so the units stay clocked with no block in flight
set block [ord::get_db_block]
set high [odb::dbNet_create $block fault_gates_open]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] fault_gates_tie]
[$tie findITerm H] connect $high

set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $high
  incr opened
}
puts "fault: $opened clock gates held open"
