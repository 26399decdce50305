source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/pdn.odb
source $::env(FLOW_DIR)/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# the flow's own scan insertion crashes on this kit, so every DFFHQN flop is rebuilt as its SDFH twin with
# the same name and nets. The asynchronous-clear flops have no twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
global_connect

# a first stitch in netlist order drives every scan input from the start, and placement stitches
# again by location
set chain_record scan
source $::env(FLOW_DIR)/stitch.tcl

write_db $::env(STAGE_DIR)/scan.odb
