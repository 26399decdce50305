source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/trunk.odb
source $::env(FLOW_DIR)/rules.tcl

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

