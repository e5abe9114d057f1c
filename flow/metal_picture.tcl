# Close-up of the metal fix: only the wires of the nets that it routed again are kept, in memory,
# and the picture is framed on the cells of its new nets. The database is not written.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names {}
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set names $name 1 }
}
close $file
if {![dict size $names]} { error "picture: no net of the fix found" }

foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach name [dict keys $names] {
  if {![string match metal_* $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x)}]
    set top [expr {max($top, $y)}]
  }
}
if {$right < $left} { error "picture: the fix has no new net" }
set margin [expr {5 * $dbu}]
set area [list [expr {($left - $margin) / double($dbu)}] [expr {($bottom - $margin) / double($dbu)}] \
  [expr {($right + $margin) / double($dbu)}] [expr {($top + $margin) / double($dbu)}]]
puts "picture: [dict size $names] nets, area $area um"
save_image -area $area -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(OUT)
