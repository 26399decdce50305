source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/final.odb
source $::env(FLOW_DIR)/rules.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# a driving cell would count into every arc of the model, so the ports are driven ideally here
set_drive 0 [all_inputs]

set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/plumbago_eq_$corner.spef
write_timing_model $::env(STAGE_DIR)/plumbago_eq_$corner.lib
