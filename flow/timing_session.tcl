foreach setting {db mode corners spef report} {
  if {![info exists timing_$setting] && [info exists ::env(TIMING_[string toupper $setting])]} {
    set timing_$setting $::env(TIMING_[string toupper $setting])
  }
}
if {![info exists timing_corners]} { set timing_corners SS }
if {![info exists timing_mode]} { set timing_mode func }
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count 4

# flop library copy
# the kit's clock gates carry a when condition on the falling arc from CLK to GCLK, which OpenSTA reads as
# a closed gate once scan_en is held at 1. The copy drops it, as the sign-off copy does.
set timing_lib_dir $::env(STAGE_DIR)/timing_lib
file mkdir $timing_lib_dir
foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_*VT_*.lib] {
  set copy $timing_lib_dir/[file tail $lib]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} continue
  set in [open $lib]
  set text [read $in]
  close $in
  set out [open $copy.part w]
  puts -nonewline $out [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
  close $out
  file rename -force $copy.part $copy
}

# libraries
# the kit's fast RVT SIMPLE file is a later release whose XOR, XNOR and half-adder arcs differ from the
# slow one's (STA-1111), so with SS and FF in one session those cells are timed wrongly at FF, by up to
# 12.7 ps on routed R2. Sign-off times one corner a session, and figures to compare with it must too.
source $platform/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_*VT_${corner}_*.lib] {
      if {![string match *_250407.lib $lib]} { read_liberty -corner $corner $lib }
    }
  }
  foreach lib [glob $timing_lib_dir/asap7sc7p5t_SEQ_*VT_${corner}_*.lib] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

read_db $timing_db

# parasitics
# the kit has one set of extraction rules, so every corner reads the same SPEF. A placed database has no
# wires and no clock tree, so its nets are estimated from placement with the flow's wire settings and its
# clocks stay ideal.
set timing_placed [expr {[info exists timing_spef] && $timing_spef eq "placement"}]
if {$timing_placed} {
  source $::env(FLOW_DIR)/rules.tcl
  proc read_parasitics {} { estimate_parasitics -placement }
} else {
  if {![info exists timing_spef] || $timing_spef eq ""} {
    set timing_spef $::env(STAGE_DIR)/[file rootname [file tail $timing_db]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $timing_spef
  }
  proc read_parasitics {} {
    foreach corner $::timing_corners { read_spef -corner $corner $::timing_spef }
  }
}
read_parasitics

# constraints
# the port budgets take their reference register from the extracted clock arrivals, so the SDC is read
# after the SPEF with the tree flag set
set ::clock_tree_built [expr {!$timing_placed}]
read_sdc constraints/$timing_mode.sdc
if {!$timing_placed} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# a load set after the SDC asks for clock arrivals reaches the timer only when the SPEF is read again
read_parasitics

# one row per endpoint in the sign-off column order: side, check, port, slack in ns, endpoint, startpoint
proc write_slacks {file {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set out [open $file w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 {*}$scene] {
      set pin [$end pin]
      set start [get_property $end startpoint]
      puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
        [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] [get_full_name $start]] \t]
    }
  }
  close $out
}

if {[info exists timing_report]} {
  file mkdir $timing_report
  foreach corner $timing_corners {
    file mkdir $timing_report/$timing_mode/$corner
    write_slacks $timing_report/$timing_mode/$corner/slack.tsv $corner
  }
}
