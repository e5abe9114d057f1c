# Bad floorplan for the floorplan check: w_valid moved from the west edge to the east edge
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set y [expr {([$die yMax] - 20 * $dbu) / double($dbu)}]
place_pin -pin_name w_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $y] -pin_size {0.2 0.024} -force_to_die_boundary
write_db $::env(BAD)
