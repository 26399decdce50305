# wire parasitics
# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# cells kept out of repair
# the weak and sub-unit drives crowd the pins, and new scan flops or clock gates come only from the scan
# and RTL steps
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}]

# placement padding
# the manufacturing rules ask for one site on each side of every cell with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins >= 5} { lappend padded_masters [$master getName] }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
