# ECO square beside the selector's loop, after global placement
# A square set in the floorplan moves the loop instead: one 125 um away was left alone (release-2),
# one beside the loop's place pushed it 40 um south (place-13), and an incremental pass to clear a
# square set here cost 11% of wirelength (place-14). So the square is set where this placement left
# the loop, as a hard blockage that the legalizer clears, and the final stage makes it soft for the
# ECO. A square over the loop's own cells cost it 200 ps at 16 um (place-15) and 69 ps at 8 um
# (place-16), so the 8 um square goes at the nearest place that holds none of them.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set selector_flops {}
foreach cell [all_registers -cells] {
  if {[string match *selector.* [get_full_name $cell]]} { lappend selector_flops $cell }
}
if {![llength $selector_flops]} { error "eco_room: no selector registers found" }

# Cells of the loop's 50 worst paths, and the centroid of their registers
set loop_cells {}
set registers [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -from $selector_flops -to $selector_flops \
    -group_path_count 50 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -of_objects $pin]
    dict set registers [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    lappend loop_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
set sx 0.0
set sy 0.0
foreach inst [dict values $registers] {
  set box [$inst getBBox]
  set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
  set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
}
set loop_x [expr {$sx / [dict size $registers]}]
set loop_y [expr {$sy / [dict size $registers]}]

# Candidate squares on a 1 um grid, nearest first. A square may cover no loop cell and no fixed
# cell (the rows' end caps), and must lie in the core.
set half [expr {4 * $dbu}]
set core [$block getCoreArea]
set reach [expr {40 * $dbu}]
proc near {inst x y reach} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) < $reach && abs($iy - $y) < $reach}]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [near $inst $loop_x $loop_y $reach]} { lappend fixed $inst }
}
# Macros with their 2 um halos hold no site, and one square of place-19 lay wholly over a bank
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}
proc covers_box {boxes left bottom right top} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} { return 1 }
  }
  return 0
}
set loop_cells [lsort -unique $loop_cells]
proc covers {insts left bottom right top} {
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} { return 1 }
  }
  return 0
}
set candidates {}
for {set dx -30} {$dx <= 30} {incr dx} {
  for {set dy -30} {$dy <= 30} {incr dy} {
    lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set square ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate - dx dy
  set x [expr {round($loop_x + $dx * $dbu)}]
  set y [expr {round($loop_y + $dy * $dbu)}]
  set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  lassign $box left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} continue
  if {[covers $loop_cells {*}$box] || [covers $fixed {*}$box] || [covers_box $macro_boxes {*}$box]} continue
  set square $box
  break
}
if {$square eq ""} { error "eco_room: no free 8 um square within 30 um of the selector loop" }
lassign $square left bottom right top
create_blockage -region [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
puts [format "eco_room: selector loop registers at (%.1f, %.1f) um, %d cells on its paths; ECO square centered at (%.1f, %.1f) um" \
  [expr {$loop_x / $dbu}] [expr {$loop_y / $dbu}] [llength $loop_cells] \
  [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
