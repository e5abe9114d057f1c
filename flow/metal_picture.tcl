# Close-up of the metal fix: the nets it rerouted and the spares it used, highlighted
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names {}
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} { lappend names $name }
}
close $file
if {![llength $names]} { error "picture: no net of the fix found" }

set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach name $names {
  set net [$block findNet $name]
  if {[string match spare.*.low $name]} continue
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x)}]
    set top [expr {max($top, $y)}]
  }
  select -type Net -name $name -highlight 0
}
set margin [expr {5 * $dbu}]
set area [list [expr {($left - $margin) / double($dbu)}] [expr {($bottom - $margin) / double($dbu)}] \
  [expr {($right + $margin) / double($dbu)}] [expr {($top + $margin) / double($dbu)}]]
puts "picture: [llength $names] nets, area $area um"
save_image -area $area -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(OUT)
