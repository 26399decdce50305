# trial: the cell power that one step of down-sizing would recover on a routed database, with its wires
# and their extracted parasitics held and the activity of the workload run (run X1). Every combinational
# cell whose outputs keep the margin's setup slack at SS takes the next smaller drive of its family and
# flavour; the script changes no file and writes nothing but its log.
set timing_db $::env(TRIAL_DB)
set timing_spef $::env(TRIAL_SPEF)
set timing_corners {SS}
set timing_mode func
source $::env(FLOW_DIR)/timing_session.tcl
read_saif -scope plumbago_eq_tb/dut $::env(TRIAL_SAIF)
set block [ord::get_db_block]
set db [ord::get_db]
proc pw {label} {
  sta::redirect_string_begin
  report_power -corner SS -digits 6
  set t [sta::redirect_string_end]
  set sum 0
  foreach g {Sequential Combinational Clock} {
    if {![regexp -line "^$g\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $t -> i s l tot]} {
      error "downsize trial: no $g row in report_power"
    }
    puts [format "%s %-14s int %.3f sw %.3f leak %.3f tot %.3f mW" $label $g [expr $i*1e3] [expr $s*1e3] [expr $l*1e3] [expr $tot*1e3]]
    set sum [expr {$sum + $tot}]
  }
  set ws 1
  foreach e [find_timing_paths -path_delay max -group_path_count 1] { set ws [expr {min($ws,[$e slack])}] }
  puts [format "%s cells %.3f mW  setup %.1f ps" $label [expr $sum*1e3] [expr $ws*1e12]]
}
# masters by family: function, drive and suffix
set family {}
foreach lib [$db getLibs] {
  foreach m [$lib getMasters] {
    set n [$m getName]
    if {[regexp {^(.*?)x(\d+)(p\d+)?([a-z]*)_ASAP7_75t_(SL|L|R)$} $n -> func d p suf vt]} {
      if {$p ne "" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|DECAP|FILL|TAP)} $n]} continue
      dict lappend family "$func|$suf|$vt" [list $d $n]
    }
  }
}
proc smaller {n} {
  if {![regexp {^(.*?)x(\d+)(p\d+)?([a-z]*)_ASAP7_75t_(SL|L|R)$} $n -> func d p suf vt]} { return "" }
  if {$p ne ""} { return "" }
  set best ""; set bd 0
  if {![dict exists $::family "$func|$suf|$vt"]} { return "" }
  foreach e [dict get $::family "$func|$suf|$vt"] {
    lassign $e dd nn
    if {$dd < $d && $dd > $bd} { set bd $dd; set best $nn }
  }
  return $best
}
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
pw before
foreach margin {80 50} {
  set moves {}
  foreach inst [$block getInsts] {
    if {![swappable $inst]} continue
    set s [smaller [[$inst getMaster] getName]]
    if {$s eq ""} continue
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set v [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$v ne "" && $v ne "INF"} { set slack [expr {min($slack,$v)}] }
    }
    if {$slack >= $margin} { lappend moves [list $inst $s] }
  }
  foreach mv $moves { lassign $mv inst s; $inst swapMaster [$db findMaster $s] }
  puts "margin $margin ps: [llength $moves] cells down one drive"
  pw "after_$margin"
}
