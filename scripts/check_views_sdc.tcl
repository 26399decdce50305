set corner $::env(CORNERS)
set stage_dir $::env(STAGE_DIR)
set netlist [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$stage_dir/final.v"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$stage_dir/plumbago_eq_$corner.spef"}]
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$stage_dir/views_$corner.sdc"}]
set slack_file [expr {[info exists ::env(VIEWS_PORTS)] ? $::env(VIEWS_PORTS) : "$stage_dir/views_$corner.ports"}]
set lib_dir $::env(LIB_DIR)

# libraries of the corner, as flow/setup.tcl reads them
suppress_msg 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach lib [glob $lib_dir/asap7sc7p5t_${group}_*VT_${corner}_*.lib] {
    if {![string match *_250407.lib $lib]} { read_liberty $lib }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $netlist
link_design plumbago_eq
read_spef $spef
read_sdc $views_sdc
if {[info commands at_mean_arrival] ne "" || [info procs ::clock_arrival::*] ne ""} {
  puts "check_views_sdc: FAIL, $views_sdc loaded the sign-off helper"
  exit 1
}

# every port slack against the original constraints
set in [open $slack_file]
set expected [split [string trim [read $in]] \n]
close $in
set failures 0
set compared 0
set rows {}
foreach line $expected {
  lassign [split $line \t] name side original
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "check_views_sdc: FAIL, port $name is not in $netlist"
    incr failures
    continue
  }
  set slack [get_property $port slack_$side]
  incr compared
  set finite [expr {[string is double -strict $original] && [string is double -strict $slack]
    && ![string match -nocase *inf* $original$slack]}]
  if {$finite} {
    set same [expr {abs($slack - $original) <= 0.01}]
    lappend rows [list $name $side $original $slack]
  } else {
    set same [expr {$original eq $slack}]
  }
  if {!$same} {
    puts "check_views_sdc: FAIL, $side slack of $name is $slack ps with $views_sdc and $original ps with the original"
    incr failures
  }
}

# the worst ports of each kind
foreach side {max min} {
  foreach direction {input output} {
    set kind {}
    foreach row $rows {
      if {[lindex $row 1] eq $side && [get_property [get_ports [lindex $row 0]] direction] eq $direction} {
        lappend kind $row
      }
    }
    set shown 0
    foreach row [lsort -real -index 2 $kind] {
      lassign $row name side original slack
      set port [get_ports $name]
      set path [lindex [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay $side] 0]
      if {$path eq ""} continue
      set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      puts [format "check_views_sdc: %s %-6s %-16s %-48s %9.3f ps, original %9.3f ps" $side $direction $name \
        [get_full_name $far] $slack $original]
      if {[incr shown] == 3} break
    }
  }
}

if {$failures || !$compared} {
  puts "check_views_sdc: FAIL, $failures of $compared port slacks differ at $corner"
  exit 1
}
puts "check_views_sdc: PASS, $compared port slacks at $corner equal the original's within 0.01 ps"
