# trial: clock tree cells swapped from SLVT to LVT on a routed database, with its wires and extracted
# parasitics held (run X2). SWAP = all (every SLVT buffer on a clock net), x16 (the BUFx16f only) or leaf
# (those that drive a flop); the ICGs keep their masters. It reports setup and hold, and cell power at SS
# with the breakdown's idle-window and workload activity, before and after, and writes the swapped
# database for the clock check. It changes no committed file.
set timing_db $::env(TRIAL_DB)
set timing_spef $::env(TRIAL_SPEF)
set timing_corners {SS FF}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
set block [ord::get_db_block]
set db [ord::get_db]
proc ws {side scene} {
  set w 1
  foreach e [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] { set w [expr {min($w,[$e slack])}] }
  return [expr {$w*1e12}]
}
proc pw {label saif} {
  read_saif -scope plumbago_eq_tb/dut $saif
  sta::redirect_string_begin
  report_power -corner SS -digits 6
  set t [sta::redirect_string_end]
  set sum 0
  foreach g {Sequential Combinational Clock} {
    if {![regexp -line "^$g\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $t -> i s l tot]} {
      error "clock Vt trial: no $g row in report_power"
    }
    puts [format "%s %-14s int %.3f sw %.3f leak %.3f tot %.3f mW" $label $g [expr $i*1e3] [expr $s*1e3] [expr $l*1e3] [expr $tot*1e3]]
    set sum [expr {$sum + $tot}]
  }
  puts [format "%s cells %.3f mW" $label [expr $sum*1e3]]
}
proc state {label} {
  puts [format "%s setup SS %.1f hold SS %.1f hold FF %.1f" $label [ws max SS] [ws min SS] [ws min FF]]
  pw "$label idle_window" $::env(TRIAL_IDLE_SAIF)
  pw "$label workload_run" $::env(TRIAL_WORKLOAD_SAIF)
}
state before
set n 0
set kinds {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $m] || [regexp {^(SDF|DFF|ICG|TIE)} $m]} continue
  set clk 0
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set clk 1 }
  }
  if {!$clk} continue
  set mode $::env(SWAP)
  if {$mode ni {all x16 leaf}} { error "clock Vt trial: SWAP must be all, x16 or leaf" }
  if {$mode eq "x16" && ![string match BUFx16f* $m]} continue
  if {$mode eq "leaf"} {
    set leaf 0
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
      foreach s [[$it getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$s getInst] getMaster] getName]]} { set leaf 1 }
      }
    }
    if {!$leaf} continue
  }
  regsub {_SL$} $m {_L} next
  set nm [$db findMaster $next]
  if {$nm eq "NULL"} continue
  $inst swapMaster $nm
  incr n
  dict incr kinds $m
}
puts "swapped $n clock cells: $kinds"
state after
write_db $::env(STAGE_DIR)/clock_lvt_$::env(SWAP).odb
