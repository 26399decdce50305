source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/route.odb
source $::env(FLOW_DIR)/rules.tcl

# fill
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# database, DEF and netlist
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_pg.v

# abstract
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/plumbago_eq.lef
