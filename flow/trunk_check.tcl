# The router's checker on a box around each trunk jog that flow/trunk.py moved to M7: a marker stops the stage.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/trunk.odb
set boxes [open $::env(STAGE_DIR)/trunk_boxes.txt]
set count 0
set markers 0
while {[gets $boxes line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line net x1 y1 x2 y2
  set report $::env(STAGE_DIR)/trunk_drc_$count.rpt
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  set found [llength [regexp -all -inline {violation type:} [read [set f [open $report]]]]]
  close $f
  puts "trunk check: $net, box $x1 $y1 $x2 $y2: $found marker(s)"
  incr markers $found
  incr count
}
close $boxes
if {$markers > 0} {
  error "trunk check: $markers router marker(s) around the moved jogs"
}
puts "trunk check: $count box(es) clean"
