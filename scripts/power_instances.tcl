read_db $::env(BREAKDOWN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(BREAKDOWN_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc
if {$::env(BREAKDOWN_SPEF) ne ""} {
  read_spef $::env(BREAKDOWN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# one table of instance power per activity file
foreach run $::env(BREAKDOWN_RUNS) {
  read_saif -scope plumbago_eq_tb/dut $::env(BREAKDOWN_OUT)/$run.saif
  puts "ANNOTATION $run"
  report_activity_annotation
  puts "POWER $run"
  report_power -digits 6

  set table [open $::env(BREAKDOWN_OUT)/power_$run.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}
