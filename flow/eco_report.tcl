# timing of the routed ECO, on its own extraction (eco.spef)
set timing_db $::env(STAGE_DIR)/eco.odb
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl

set summary [open $::env(STAGE_DIR)/eco_summary.rpt a]
foreach corner $timing_corners {
  set line [format "%-16s %s" "routed again" $corner]
  foreach side {max min} check {setup hold} {
    set worst 1.0
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$end slack])}]
    }
    append line [format "  %s %7.1f ps" $check [expr {$worst * 1e12}]]
  }
  puts $summary $line
}
source $::env(FLOW_DIR)/sram_clock.tcl
dict for {name lead} [sram_leads] {
  puts $summary [format "routed again     SRAM clock %s leads by %.1f ps" $name $lead]
}
close $summary
