# Figures of the placed design: timing at SS, congestion, utilization and a picture
source flow/setup.tcl
read_db $build/place.odb
source flow/rc.tcl
read_sdc constraints/gemv_engine_func.sdc
set stem $build/reports/place
file mkdir [file dirname $stem]

# Timing at the slow corner, hold at both
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $stem.paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $stem.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt

proc worst_slack {side corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "report: no $side path at $corner $args" }
  return [format %.1f $worst]
}
set wns [worst_slack max slow]
set hold_slow [worst_slack min slow]
set hold_fast [worst_slack min fast]
tee -variable text -quiet {report_tns -max -digits 1}
if {![regexp {tns \S+ (\S+)} $text -> tns]} { error "report: no TNS in '$text'" }

# Selector loop: from the selector's registers back to them
set selector_flops {}
foreach cell [all_registers -cells] {
  if {[string match *selector.* [get_full_name $cell]]} { lappend selector_flops $cell }
}
if {[llength $selector_flops] == 0} { error "report: no selector registers found" }
report_checks -path_delay max -corner slow -from $selector_flops -to $selector_flops \
  -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.selector.txt
set selector_slack [worst_slack max slow -from $selector_flops -to $selector_flops]

# Where the loop lands against its ECO square (8 um, hard until the final stage), from the loop's
# worst 50 paths
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set loop_cells [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -from $selector_flops -to $selector_flops \
    -group_path_count 50 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -of_objects $pin]
    dict set loop_cells [get_full_name $cell] $cell
  }
}
set sx 0.0
set sy 0.0
foreach cell [dict values $loop_cells] {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set sx [expr {$sx + $x / double($dbu)}]
  set sy [expr {$sy + $y / double($dbu)}]
}
set loop_x [expr {$sx / [dict size $loop_cells]}]
set loop_y [expr {$sy / [dict size $loop_cells]}]
set square_distance ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] != 8 * $dbu || [$box getDY] != 8 * $dbu} continue
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($cx - $loop_x) + abs($cy - $loop_y)}]
  if {$square_distance eq "" || $distance < $square_distance} {
    set square_distance $distance
    set square_x $cx
    set square_y $cy
  }
}
if {$square_distance eq ""} { error "report: no ECO square found" }

# Utilization of the core, taps and macros included
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# Congestion, judged once by the global router
tee -file $stem.global_route.txt {
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $stem.congestion.rpt
}
set overflow ""
foreach line [split [read [open $stem.global_route.txt]] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $line -> total]} { set overflow $total }
}
if {$overflow eq ""} { error "report: no overflow figure in the global route log" }

# Picture of the cells and macros, without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $stem.png

set summary [open $stem.summary.txt w]
puts $summary [format "setup WNS (SS, ps)        %s" $wns]
puts $summary [format "setup TNS (ps)            %s" $tns]
puts $summary [format "hold WNS (SS, ps)         %s" $hold_slow]
puts $summary [format "hold WNS (FF, ps)         %s" $hold_fast]
puts $summary [format "selector loop slack (ps)  %s" $selector_slack]
puts $summary [format "selector loop at (um)     %.1f %.1f, %d registers" $loop_x $loop_y [dict size $loop_cells]]
puts $summary [format "loop's ECO square (um)    %.1f %.1f, %.1f from the loop" $square_x $square_y $square_distance]
puts $summary [format "global route overflow     %d" $overflow]
puts $summary [format "cells                     %d" $cells]
puts $summary [format "SLVT cells                %d" $slvt]
puts $summary [format "cell area (um2)           %.1f" $cell_area]
puts $summary [format "macro area (um2)          %.1f" $macro_area]
puts $summary [format "core area (um2)           %.1f" $core_area]
puts $summary [format "utilization (%%)           %.1f" $utilization]
close $summary
puts [read [open $stem.summary.txt]]
