read_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
