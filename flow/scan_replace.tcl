# Scan flops and clock gate test enables

# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en. The two masters differ in their
# pins, so odb can't swap them in place: each flop is made again under its own name. The reset
# synchronizers use DFFASRHQN and stay unscanned. SI is joined when the chains are stitched.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops replaced by SDFH"

# Every clock gate opens on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"
