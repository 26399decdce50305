set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock domain of a flop, traced back through buffers, inverters and clock gates to the port
proc clock_port {net} {
  global clock_port_of
  set start $net
  if {[info exists clock_port_of($start)]} { return $clock_port_of($start) }
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set clock_port_of($start) $port
  return $port
}

# source flop of a data net through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# scan flops by domain
set flops {core_clk {} fabric_clk {}}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk fabric_clk}} { error "scan: [$inst getName] has no clock from a port" }
  dict lappend flops $port $inst
  dict set domain_of [$inst getName] $port
}

# synchronizer first stages
# a first stage is followed in its chain by its own second stage, so that it still feeds nothing but that flop
set second_stage_of {}
set is_second_stage {}
foreach inst [concat [dict get $flops core_clk] [dict get $flops fabric_clk]] {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $domain_of [$source getName]]} continue
  if {[dict get $domain_of [$source getName]] eq [dict get $domain_of [$inst getName]]} continue
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getMTerm] eq [[$load getMaster] findMTerm D] && [string match SDFH* [[$load getMaster] getName]]} {
      dict set second_stage_of [$inst getName] $load
      dict set is_second_stage [$load getName] 1
    }
  }
  if {![dict exists $second_stage_of [$inst getName]]} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$load getMaster] ne "NULL" && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach next [[[$load findITerm Y] getNet] getITerms] {
          set target [$next getInst]
          if {[string match SDFH* [[$target getMaster] getName]] && [$next getMTerm] eq [[$target getMaster] findMTerm D]} {
            dict set second_stage_of [$inst getName] $target
            dict set is_second_stage [$target getName] 1
          }
        }
      }
    }
  }
}

# chains by location
# each domain is cut into vertical strips of equal flop count, and each strip is walked as a snake by rows
proc strip_order {insts strips band_height} {
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
  set chains {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set members [lsort -integer -index 1 $members]
    set ordered {}
    set band {}
    set band_index -1
    foreach member $members {
      set index [expr {[lindex $member 1] / $band_height}]
      if {$index != $band_index && [llength $band]} {
        set band [lsort -integer -index 0 {*}[expr {$band_index % 2 ? "-decreasing" : ""}] $band]
        lappend ordered {*}$band
        set band {}
      }
      set band_index $index
      lappend band $member
    }
    if {[llength $band]} {
      set band [lsort -integer -index 0 {*}[expr {$band_index % 2 ? "-decreasing" : ""}] $band]
      lappend ordered {*}$band
    }
    set chain {}
    foreach member $ordered { lappend chain [lindex $member 2] }
    lappend chains $chain
  }
  return $chains
}

set chains {}
foreach {port strips first_bit} {core_clk 15 0 fabric_clk 1 15} {
  set units {}
  foreach inst [dict get $flops $port] {
    if {[dict exists $is_second_stage [$inst getName]]} continue
    lappend units $inst
  }
  set bit $first_bit
  foreach chain [strip_order $units $strips [expr {round(2.7 * [$block getDbUnitsPerMicron])}]] {
    set expanded {}
    foreach inst $chain {
      lappend expanded $inst
      if {[dict exists $second_stage_of [$inst getName]]} {
        lappend expanded [dict get $second_stage_of [$inst getName]]
      }
    }
    lappend chains $bit $port $expanded
    incr bit
  }
}

# stitching
foreach {bit port chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low, and that tie or its buffer is dropped once nothing else reads it
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
}

# chain record for the shift simulation
set record [open $::env(STAGE_DIR)/$chain_record.chains w]
foreach {bit port chain} $chains {
  puts $record "chain $bit $port scan_in\[$bit\] scan_out\[$bit\] [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
}
close $record
foreach {bit port chain} $chains {
  puts "scan: chain $bit on $port, [llength $chain] flops"
}
