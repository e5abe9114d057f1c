# Bad placement for the CI gates: weight bank W1 moved onto W0
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  regexp {.*?(\d+)\D*$} [$inst getName] -> index
  set bank($index) $inst
}
set target [$bank(0) getLocation]
$bank(1) setPlacementStatus PLACED
$bank(1) setLocation [lindex $target 0] [lindex $target 1]
$bank(1) setPlacementStatus FIRM
write_db $::env(BAD)
