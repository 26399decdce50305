# clock root net on the trunk layers
# the rules report wants the clock trunk on M6 and M7, with only pin access below. On build R6 the ECO
# stage routed the port net again to the extended core_clk pin, and the detailed router then took the root
# net core_clk_port, from the port buffer's output, 2.674 um down M5 before it rose to M6. This stage
# removes that net's wires, global-routes it again with the clock layers limited to M6 and M7, so that its
# guides below M6 lie only in the gcells of its two pins, and routes it in detail along them.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/eco.odb
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M3 0.3
global_route -start_incremental
set net [$block findNet core_clk_port]
odb::dbWire_destroy [$net getWire]
# connecting the driver again marks the net for the incremental global route
set driver [[$block findInst core_clk_port_buffer] findITerm Y]
$driver disconnect
$driver connect $net
global_route -end_incremental

set low {}
foreach guide [$net getGuides] {
  set layer [[$guide getLayer] getName]
  if {$layer ni {M6 M7}} {
    set box [$guide getBox]
    dict set low "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
  }
}
puts "core_clk_port guides below M6 lie in [dict size $low] gcell(s)"
if {[dict size $low] > 2} { error "core_clk_port has guides below M6 away from its pins" }

detailed_route -output_drc $::env(STAGE_DIR)/trunk_drc.rpt -droute_end_iter 40 -verbose 1
write_db $::env(STAGE_DIR)/trunk.odb
