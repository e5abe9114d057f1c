# Metal fix on the routed base: spare cells reconnected by the patch, and the global router's ECO
# round on the changed nets. No cell is added, removed, moved or resized, fill included.
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $::env(BASE_DB)
source flow/rc.tcl
set block [ord::get_db_block]
set stem $build/reports/metal_fix
file mkdir [file dirname $stem]

if {![grt::have_routes]} { error "metal: the base database holds no global routes" }
global_route -start_incremental

# Yosys names keep their brackets, which odb escapes
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "metal: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "metal: no net $name"
}

set touched_nets {}
set used_cells {}
set endpoints {}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "metal: net $name exists" }
  odb::dbNet_create $::block $name
}

# Spare gates and tie nets are dont_touch, which odb enforces on connections: it is lifted for the
# change and set again after it
proc metal_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: no pin $inst_name/$pin" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [find_net $net_name]
  if {$pin eq "D"} { lappend ::endpoints $inst }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
  dict set ::used_cells [$inst getName] $inst
}

set cells_before [llength [$block getInsts]]
set file [open $stem.cells.txt w]
puts $file $cells_before
close $file
source $build/patch.tcl
if {[llength [$block getInsts]] != $cells_before} { error "metal: the patch changed the number of cells" }
puts "metal: [dict size $used_cells] cells reconnected, [dict size $touched_nets] nets touched by the patch"

set report [open $stem.nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $report $name }
close $report

# Routing
# The changed nets lose their wires, and the global router's ECO round routes them. The detailed
# router then runs over the whole block, as for the pause ECO.
source flow/eco_route.tcl
release_nets [dict values $touched_nets] {}
global_route -end_incremental -verbose

# Hold on the new paths at FF, on the base's extracted parasitics, which give the clock trees as
# sign-off sees them. The fix's new nets are absent from them and count as wires of no length, and
# a tapped net lacks its new branch, so the data arrive early and the estimate errs on the safe
# side for hold. On global-route parasitics the set event's flop read +27.9 ps and came out at
# -4.1 ps extracted (metal-1). An endpoint under the margin takes the nearest free spare delay cell
# in front of its D, in another ECO round of the global router. The margin is the 5 ps target and
# 7 ps for a rerouted net that comes out shorter than the base's.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
set hold_margin 12.0

proc endpoint_slack {inst kind corner} {
  set pin [get_pins [$inst getName]/D]
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $pin]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc free_delay_near {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate [$::block getInsts] {
    if {![regexp {^spare\.(c\d+)\.delay_\d+$} [$candidate getName] -> cluster]} continue
    if {[[$candidate findITerm A] getNet] ne [$::block findNet spare.$cluster.low]} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $candidate
    }
  }
  if {$best eq ""} { error "metal: no free spare delay cell left" }
  return $found
}

set delays 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach inst [lsort -unique $endpoints] {
    set slack [endpoint_slack $inst min fast]
    if {$slack ne "" && $slack < $hold_margin} { lappend short $inst }
  }
  if {![llength $short]} break
  if {$round == 4} { error "metal: [llength $short] endpoints still under the hold margin after three rounds" }
  global_route -start_incremental
  set touched_nets {}
  foreach inst $short {
    set delay [free_delay_near $inst]
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    set name metal_delay_[incr delays]
    metal_net $name
    metal_connect [$delay getName] A [$net getName]
    metal_connect [$delay getName] Y $name
    metal_connect [$inst getName] D $name
    puts "metal: hold round $round, [$inst getName]/D behind [$delay getName]"
  }
  release_nets [dict values $touched_nets] {}
  global_route -end_incremental -verbose
}
puts "metal: $delays spare delay cells in front of endpoints for hold"

set report [open $stem.timing.txt w]
foreach inst [lsort -unique $endpoints] {
  puts $report [format "%s setup SS %s hold FF %s hold SS %s" [$inst getName] \
    [endpoint_slack $inst max slow] [endpoint_slack $inst min fast] [endpoint_slack $inst min slow]]
}
close $report

write_db $build/place.odb
