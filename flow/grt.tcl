source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/cts.odb
source $::env(FLOW_DIR)/rules.tcl
# the port budgets take their reference register from the clock arrivals as the constraints are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# both sign-off modes hold scan_en and scan_mode constant, so no hold path starts at them. They are left
# free only so that the shift paths into the scan inputs of the flops are repaired too.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]

# global routing
# only the trunk nets of both clocks, which carry the trunk rule, are routed as clock nets on M6 and M7. The
# leaf nets are held as signals for this pass, so they take the signal layers M2 to M7, and are marked as clock
# nets again afterwards. Nets that the repair below routes again keep M4 to M7 if they are clock nets.
set leaf_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
  if {[$net getSigType] eq "CLOCK" && !$trunk} {
    lappend leaf_nets $net
    $net setSigType SIGNAL
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M3 0.3
global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/route_congestion.rpt -verbose
foreach net $leaf_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock M4-M7

# repair at global route
# wire parasitics from the routes move hold and slew, so both are repaired here and the changed nets
# routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
global_connect

# timing at global route
# hold with the scan inputs free covers both modes, setup is read in functional mode
estimate_parasitics -global_routing
report_worst_slack -min > $::env(STAGE_DIR)/global_route_summary.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max >> $::env(STAGE_DIR)/global_route_summary.rpt
report_tns >> $::env(STAGE_DIR)/global_route_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/grt_hold.rpt
unset_case_analysis [get_ports {scan_en scan_mode}]

write_db $::env(STAGE_DIR)/grt.odb
