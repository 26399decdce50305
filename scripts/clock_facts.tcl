source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CLOCK_DB)
source $::env(FLOW_DIR)/rules.tcl

# functional mode, propagated clocks
# with the tree flag set, the constraints take the port delays from the mean register arrival, as the
# clock tree stage does
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_names {names} {
  return "\[[join [lmap name [lsort -unique $names] {json_string $name}] ,]\]"
}

# gate of every clock sink
# the tree is walked down from each clock port through buffers, inverters and clock gates, so that every
# sink carries the nearest gate above it, and a load that is none of these is kept as a sink of its own.
# The database escapes the brackets in instance names and the timer does not, so the escapes are dropped.
set block [ord::get_db_block]
set gate_of {}
set walked_sinks {}
set clock_drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    set pending [list [list [$bterm getNet] "" [get_full_name $source]]]
    while {[llength $pending]} {
      lassign [lindex $pending end] net gate driver
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict set clock_drivers $driver 1
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set gate_of $name/CLK $gate
          dict set walked_sinks $name/CLK gate
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend pending [list $output $name $name/GCLK] }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend pending [list $output $gate $name/Y] }
        } else {
          dict set gate_of $name/[[$iterm getMTerm] getName] $gate
          dict set walked_sinks $name/[[$iterm getMTerm] getName] other
        }
      }
    }
  }
}

# parasitics
# with a SPEF, every driver in the clock tree must be annotated, because the timer would take an
# unannotated net as a bare pin load and report an early arrival
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set unannotated {}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    set pin [string map {\\ {}} [string trim $line]]
    if {[dict exists $clock_drivers $pin]} { lappend unannotated $pin }
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max

# clock arrival at the active edge, early and late
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set found [list edge $edge clock "" propagated false]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    dict set found clock $clock
    dict set found propagated [expr {$mode eq "prop" ? "true" : "false"}]
    dict set found $side [format %.2f $time]
  }
  return $found
}

proc sink_entry {pin kind gate} {
  set times [arrivals $pin]
  set entry [list \
    "\"instance\": [json_string [get_full_name [$pin instance]]]" \
    "\"pin\": [json_string [get_name [$pin port]]]" \
    "\"cell\": [json_string [get_name [[$pin instance] cell]]]" \
    "\"kind\": [json_string $kind]" \
    "\"gate\": [expr {$gate eq "" ? "null" : [json_string $gate]}]" \
    "\"clock\": [json_string [dict get $times clock]]" \
    "\"edge\": [json_string [dict get $times edge]]" \
    "\"propagated\": [dict get $times propagated]"]
  foreach {side key} {min early_ps max late_ps} {
    lappend entry "\"$key\": [expr {[dict exists $times $side] ? [dict get $times $side] : "null"}]"
  }
  return " {[join $entry {, }]}"
}

# sinks
# registers come from the timer, SRAMs are the registers on block masters, and clock gates and other
# loads come from the walk above
set macros {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set entries {}
set measured {}
foreach pin [all_registers -clock_pins] {
  set key [get_full_name $pin]
  set kind [expr {[get_name [[$pin instance] cell]] in $macro_masters ? "sram" : "register"}]
  set gate [expr {[dict exists $gate_of $key] ? [dict get $gate_of $key] : "?"}]
  lappend entries [sink_entry $pin $kind $gate]
  dict set measured $key 1
}
dict for {key kind} $walked_sinks {
  if {[dict exists $measured $key]} continue
  lappend entries [sink_entry [get_pins $key] $kind [dict get $gate_of $key]]
}

# port registers
# the registers that capture from or launch to the stream ports, at any logic depth
proc port_registers {patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set cells {}
  if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells] }
  if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells] }
  return [lsearch -all -inline -not -exact [lmap cell $cells {get_full_name $cell}] ""]
}
set sample_ports [port_registers {smp_*}]
set llr_ports [port_registers {pri_* ext_*}]

# facts
set out [open $::env(CLOCK_FACTS) w]
puts $out "{"
puts $out " \"database\": [json_string $::env(CLOCK_DB)],"
puts $out " \"corner\": [json_string [lindex $corners 0]],"
puts $out " \"parasitics\": [json_string $parasitics],"
puts $out " \"unannotated_clock_drivers\": [json_names $unannotated],"
puts $out " \"mode\": \"functional mode (scan_en and scan_mode at 0)\","
puts $out " \"clocks\": [json_names [lmap clock [all_clocks] {get_name $clock}]],"
puts $out " \"macros\": [json_names $macros],"
puts $out " \"port_registers\": {\"sample\": [json_names $sample_ports], \"llr\": [json_names $llr_ports]},"
puts $out " \"sinks\": \["
puts $out [join $entries ",\n"]
puts $out " \]"
puts $out "}"
close $out
puts "clock facts: [llength $entries] sinks written to $::env(CLOCK_FACTS)"
