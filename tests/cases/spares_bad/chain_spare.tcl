# the first listed spare flop is stitched in ahead of the first flop of chain 3, while the chain record
# stays as it was
set block [ord::get_db_block]
set file [open flow/spares.csv]
foreach line [split [read $file] \n] {
  lassign [split $line ,] name master
  if {[string match SDFH* $master]} break
}
close $file
set spare [$block findInst $name]

proc first_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|HB)} $master]} { return [first_scan_load [[$inst findITerm Y] getNet]] }
  }
  return ""
}

set first [first_scan_load [[$block findBTerm "scan_in\[3\]"] getNet]]
set chain_net [$first getNet]
set spare_net [odb::dbNet_create $block ${name}_scan_qn]
$first disconnect
$first connect $spare_net
[$spare findITerm QN] connect $spare_net
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
puts "fault: $name now stands ahead of [[$first getInst] getName] in chain 3"
