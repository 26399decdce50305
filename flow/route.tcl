source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/grt.odb
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8

# detailed routing
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter 40 -verbose 1

# antennas
# the kit has no diode cell, so the router's layer changes are the only repair, and this report shows what
# is left for sign-off
check_antennas -report_file $::env(STAGE_DIR)/route_antenna.rpt

write_db $::env(STAGE_DIR)/route.odb
