source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views_sdc: one corner a session, got '$corner'"
}
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$::env(STAGE_DIR)/final.odb"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$::env(STAGE_DIR)/plumbago_eq_$corner.spef"}]
set sdc_file $::env(FUNC_SDC)
read_db $database
read_spef $spef

# commands of the functional constraints
set in [open $sdc_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
set commands {}
set pending ""
set number 0
foreach line $lines {
  incr number
  if {$pending eq ""} {
    set first $number
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} {
      lappend commands [list $first $line]
      continue
    }
    set pending $line
  } else {
    append pending \n $line
  }
  if {[info complete $pending\n] && ![string match {*\\} $pending]} {
    lappend commands [list $first $pending]
    set pending ""
  }
}
if {$pending ne ""} {
  error "write_views_sdc: $sdc_file line $first: command not closed at the end of the file"
}

# the constraints as the views read them
# the driving cell stays out, as in flow/views.tcl, and the budgets then take their reference registers
# from the extracted arrivals without it
set read_channel [file tempfile read_file /tmp/views_sdc.sdc]
foreach command $commands {
  set text [lindex $command 1]
  puts $read_channel [expr {[regexp {^\s*set_driving_cell\M} $text] ? [regsub -all {[^\n]} $text ""] : $text}]
}
close $read_channel
set ::clock_tree_built 1
if {[catch {read_sdc $read_file} message]} {
  file delete $read_file
  error "write_views_sdc: $sdc_file does not read: $message"
}
file delete $read_file
set_propagated_clock [all_clocks]
read_spef $spef

# rewrite, command by command
# every command must fall in one of these cases, and anything else stops the script, so that no helper
# call or unknown command reaches the hand-off copy
set known_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_case_analysis set_load set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_timing_derate set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing set}
set resolved {}
set variables {}
set out_lines [list "# [file tail $sdc_file] at $corner, reference pins from [file tail $database]"]
set problems {}
foreach command $commands {
  lassign $command first text
  set trimmed [string trim $text]
  if {$trimmed eq "" || [string match "#*" $trimmed]} {
    lappend out_lines $text
    continue
  }
  set verb [lindex [regexp -inline {^\S+} $trimmed] 0]

  if {$verb eq "source"} {
    if {[file tail [lindex $trimmed 1]] ne "sdc.tcl"} {
      lappend problems "line $first: '$trimmed' is not resolved"
    }
    continue
  }
  if {$verb eq "set_driving_cell"} continue

  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
      lappend problems "line $first: at_mean_arrival $clock gives no reference pin, so $clock has no built tree in $database"
      continue
    }
    set pin_name [get_full_name [dict get $words -reference_pin]]
    if {[regexp {[\{\}\\]} $pin_name] || [get_pins -quiet $pin_name] ne [dict get $words -reference_pin]} {
      lappend problems "line $first: reference pin $pin_name can't be written back as a pin name"
      continue
    }
    if {[array exists ::clock_arrival::chosen] && ![info exists ::clock_arrival::chosen($clock,$pin_name)]} {
      lappend problems "line $first: at_mean_arrival $clock now gives $pin_name, not the pin it gave when the constraints were read"
      continue
    }
    if {![dict size $resolved]} {
      lappend out_lines "# the port budgets below count from a register of the propagated tree"
      lappend out_lines "set_propagated_clock \[all_clocks\]"
    }
    dict set resolved $variable "-clock [dict get $words -clock] -reference_pin \[get_pins {$pin_name}\]"
    puts "write_views_sdc: $clock at $corner counts from $pin_name"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $trimmed]} {
    lappend problems "line $first: the clock arrival helper is used in a form this script does not resolve"
    continue
  }

  if {$verb ni $known_commands} {
    lappend problems "line $first: '$verb' is no constraint this script knows"
    continue
  }
  foreach {-> expand name} [regexp -all -inline {(\{\*\})?\$(\w+)} $text] {
    if {$expand ne "" && ![dict exists $resolved $name]} {
      lappend problems "line $first: {*}\$$name is left unresolved"
    } elseif {$expand eq "" && [dict exists $resolved $name]} {
      lappend problems "line $first: \$$name is used other than as {*}\$$name"
    } elseif {$expand eq "" && $name ni $variables} {
      lappend problems "line $first: \$$name is not set before it is used"
    }
  }
  dict for {variable words} $resolved {
    set text [string map [list "{*}\$$variable" $words] $text]
  }
  if {$verb eq "set"} {
    if {![regexp {^set\s+(\w+)\s+\[get_(ports|pins|cells|nets|clocks|lib_cells)\s.*\]$} $trimmed -> name]} {
      lappend problems "line $first: only a variable holding one get_* query is kept"
      continue
    }
    lappend variables $name
  }
  lappend out_lines $text
}
if {[llength $problems]} {
  foreach problem $problems { puts "write_views_sdc: $sdc_file $problem" }
  error "write_views_sdc: [llength $problems] lines of $sdc_file not resolved, nothing written"
}
if {[regexp -line {^[^#]*(at_mean_arrival|mean_clock_arrival|source |set_driving_cell|\{\*\})} [join $out_lines \n] match]} {
  error "write_views_sdc: the written constraints still hold '$match'"
}

set views_sdc $::env(STAGE_DIR)/views_$corner.sdc
set out [open $views_sdc w]
puts $out [join $out_lines \n]
close $out
puts "write_views_sdc: wrote $views_sdc"

# port slacks under the original constraints, for the read-back check
set slack_file $::env(STAGE_DIR)/views_$corner.ports
set out [open $slack_file w]
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    puts $out [join [list [get_full_name $port] $side [get_property $port slack_$side]] \t]
  }
}
close $out
puts "write_views_sdc: wrote $slack_file"
