# one corner a session, as sign-off times it. The swaps keep every wire, so the ECO's extraction still holds.
set timing_db $::env(STAGE_DIR)/recover.odb
set timing_spef $::env(STAGE_DIR)/eco.spef
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
set corner [lindex $timing_corners 0]

set slack {}
foreach side {max min} check {setup hold} {
  set worst 1.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  dict set slack $check [expr {$worst * 1e12}]
}
set summary [open $::env(STAGE_DIR)/recover_summary.rpt a]
puts $summary [format "%s alone     setup %6.1f ps  hold %6.1f ps" $corner [dict get $slack setup] [dict get $slack hold]]
close $summary

if {[dict get $slack hold] < 5.0} {
  error [format "recover: hold %.1f ps at %s is under 5 ps" [dict get $slack hold] $corner]
}
if {$corner eq "SS" && [dict get $slack setup] < 10.0} {
  error [format "recover: setup %.1f ps at SS is under 10 ps" [dict get $slack setup]]
}
