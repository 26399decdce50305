# parasitics of the ECO's routed database, in a session of its own, since a database that was extracted in
# the session that writes it reads as broken to the detailed router (record E3)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CLOSE_START)
source $::env(FLOW_DIR)/rules.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
