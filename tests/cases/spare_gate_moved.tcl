# Bad spares for the spare check: the middle cluster's nand2_0 moved 40 um away, so the cluster no longer stands together
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
  if {![string match spare.c*.nand2_0 [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set gate $inst
  }
}

lassign [$gate getLocation] x y
set step [expr {40 * $dbu}]
if {$x + $step > [$core xMax] - 2 * $dbu} { set step [expr {-$step}] }
$gate setLocation [expr {$x + $step}] $y
puts "spare_gate_moved: [$gate getName] moved by [expr {$step / $dbu}] um"
write_db $::env(BAD)
