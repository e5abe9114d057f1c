# Bad floorplan for the floorplan check: weight bank W0 turned back to R0, its pins facing the west edge
read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {\D0\D*$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD)
