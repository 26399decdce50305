source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/scan.odb
source $::env(FLOW_DIR)/rules.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

# constraint gates
if {[regexp -line {^.*(not found|matched no|STA-0366|STA-0349|STA-0350|STA-0351).*$} $sdc_messages line]} {
  error "place: a constraint matches nothing: $line"
}

# the scan inputs are left free in the flow, so that the scan enable is buffered and shift paths get repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]

# timing gates
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  error "place: check_setup is not clean"
}

# supply gate
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# global placement
# the quick variant for continuous integration leaves out the timing-driven passes and the repair
set name $::env(PLACE_NAME)
set quick [expr {$name ne "place"}]
if {$quick} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# scan chains by placed location
set chain_record $name
source $::env(FLOW_DIR)/stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
source $::env(FLOW_DIR)/scan_enable_tree.tcl
if {!$quick} {
  repair_design

  # setup repair in functional mode, because a free scan enable fills it with shift paths
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 10 -max_passes 10
  unset_case_analysis [get_ports {scan_en scan_mode}]

  # timing repair takes out buffers on nets that are constant in functional mode (scan_mode and the clock
  # gates' enable branch), so they are buffered again
  repair_design
}

# legal placement
global_connect
detailed_placement
optimize_mirroring

# spare cells
# they come after repair and stitching, so that neither sees them, and are legalized among the placed cells
source $::env(FLOW_DIR)/spares.tcl
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/${name}_setup.rpt
report_worst_slack -max > $report_dir/${name}_summary.rpt
report_tns >> $report_dir/${name}_summary.rpt
report_design_area >> $report_dir/${name}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${name}_summary.rpt
puts [exec cat $report_dir/${name}_summary.rpt]

write_db $::env(STAGE_DIR)/$name.odb
