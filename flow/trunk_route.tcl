source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DIR)/recover.odb
source $::env(FLOW_DIR)/rules.tcl
set block [ord::get_db_block]

proc driven_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# fabric_clk's trunk without the spacing rule
# at the rule's 72 nm an M6 wire passes a column of power via stacks over the standard-cell rows only on
# the few tracks that clear the stacks' pads, and on build R15 the router took fabric_clk's trunk under six
# such columns on M4 and M5. With the layer's own spacing every row has free tracks, so the trunk's nets
# lose the rule and are routed again along their M6 and M7 guides.
set port_net [[$block findBTerm fabric_clk] getNet]
set root_nets [driven_nets [list $port_net]]
set trunk [concat [list $port_net] $root_nets [driven_nets $root_nets]]
foreach net $trunk {
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "trunk route: [$net getName] without the spacing rule, routed again"
}
detailed_route -output_drc $::env(STAGE_DIR)/trunk_route_drc.rpt -droute_end_iter 40 -verbose 1
write_db $::env(STAGE_DIR)/trunk_route.odb
