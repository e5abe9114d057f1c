# Bad spares for the spare check: the middle cluster loses nand2_0, so it no longer counts and the sites around it are out of reach
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare\.c\d\d)\.nand2_0$} [$inst getName] -> prefix]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set gate $inst
    set cluster $prefix
  }
}

# The tie net and the gate are dont_touch, and ODB refuses to disconnect either
set low [$block findNet $cluster.low]
$low setDoNotTouch 0
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
$low setDoNotTouch 1
puts "spare_gate_removed: $cluster.nand2_0 removed"
write_db $::env(BAD)
