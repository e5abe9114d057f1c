# Pause ECO on the routed base: new logic, its placement, clocks and scan, and routing of the changed nets
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $::env(BASE_DB)
source flow/rc.tcl
source flow/rvt_views.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stem $build/reports/eco_pause
file mkdir [file dirname $stem]

remove_fillers

# The global router's ECO round: it notes every net whose pins change from here on, and routes
# only those at the end, keeping every other net's guides
if {![grt::have_routes]} { error "eco_pause: the base database holds no global routes" }
global_route -start_incremental

# Objects of the patch
# Yosys names keep their brackets, which odb escapes.
proc find_inst {name} {
  regsub {^\\} $name {} name
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco_pause: no instance $name"
}

proc find_net {name} {
  regsub {^\\} $name {} name
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco_pause: no net $name"
}

set new_cells {}
set new_flops {}
set touched_nets {}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco_pause: net $name exists" }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_pause: no master $master_name" }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

# The revision ID's cells and their tie nets are dont_touch, which odb enforces on connections: it
# is lifted for the change and set again after it
proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_pause: no pin $inst_name/$pin" }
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
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
}

proc eco_flop {name clock} {
  lappend ::new_flops [list [find_inst $name] $clock]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { touch $net }
  }
  odb::dbInst_destroy $inst
}

source $build/patch.tcl

# Nets that the swept cells leave empty
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
puts "eco_pause: [llength $new_cells] cells added, [dict size $touched_nets] nets touched by the patch"

# Placement
# A new cell goes to the free sites nearest to the median of the pins that it connects to, the
# point of least wire. The centroid that we used before put a cell that joins a distant pin to a
# cluster halfway between them, with two long wires (release-2: the AND4 that feeds block_open sat
# 60 um from the selector, and block_open's input arrived 80 ps late at SS). An ECO square (the
# register file's 16 um one and the 8 um one beside the selector's loop) takes a cell only when it
# lies within 20 um of that point, because the loop's slack leaves no room for a detour (pause-1).
set squares {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach size {8 16} {
    if {[$box getDX] == $size * $dbu && [$box getDY] == $size * $dbu} {
      lappend squares [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $squares] != 2} { error "eco_pause: found [llength $squares] ECO squares, expected 2" }

set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }

# A new flop follows the cells that read it, since its output starts a cycle and its input ends one
# that has time to spare (pause_seen, placed between its reader and its source, cost the loop 60 ps
# of wire in pause-9).
proc neighbours {inst} {
  set points {}
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {$flop && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {[dict exists $::is_new [$owner getName]]} {
        if {[dict exists $::placed [$owner getName]]} { lappend points [dict get $::placed [$owner getName]] }
        continue
      }
      lappend points [$owner getLocation]
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      lappend points [list [$pin_box xCenter] [$pin_box yCenter]]
    }
  }
  return $points
}

set placed {}
for {set round 1} {$round <= 4} {incr round} {
  foreach inst $new_cells {
    set points [neighbours $inst]
    if {![llength $points]} continue
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set low [expr {([llength $points] - 1) / 2}]
    set high [expr {[llength $points] / 2}]
    set x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}]
    set y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]
    dict set placed [$inst getName] [list $x $y]
  }
}

set in_square 0
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "eco_pause: [$inst getName] connects to nothing placed" }
  lassign [dict get $placed [$inst getName]] x y
  foreach square $squares {
    lassign $square x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set cy [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    if {abs($cx - $x) + abs($cy - $y) <= 20 * $dbu} {
      set x $cx
      set y $cy
      incr in_square
      break
    }
  }
  dict set placed [$inst getName] [list $x $y]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
puts "eco_pause: $in_square of [llength $new_cells] new cells aimed at an ECO square"

# Clocks and scan
# A new flop takes the clock leaf, scan enable and chain position of the nearest base flop that
# has the same ungated clock. It goes into the chain just ahead of that flop, whose scan input then
# reads the new flop's output, as every link of the base's chains does.
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set taken {}
foreach entry $new_flops {
  lassign $entry flop clock
  lassign [$flop getLocation] fx fy
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $is_new [$inst getName]] || [dict exists $taken [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {[clock_root $clock_net] ne $clock} continue
    set best [list $distance $inst]
  }
  if {$best eq ""} { error "eco_pause: no base flop on an ungated $clock leaf" }
  set neighbour [lindex $best 1]
  dict set taken [$neighbour getName] 1

  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set chain_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_in
  touch $chain_in
  set output [[$flop findITerm QN] getNet]
  [$neighbour findITerm SI] connect $output
  touch $output
  puts "eco_pause: [$flop getName] on the $clock leaf [[[$neighbour findITerm CLK] getNet] getName], in the chain ahead of [$neighbour getName]"
}

# Every pin of a new cell is on a net, and every input is driven
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco_pause: [$inst getName]/[[$iterm getMTerm] getName] is open" }
    if {![$iterm isInputSignal]} continue
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driven 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
    }
    if {!$driven} { error "eco_pause: [$inst getName]/[[$iterm getMTerm] getName] is undriven" }
  }
}
global_connect

# Legalization moves only the new cells, and keeps a free site on each side of them for the
# router's access to their pins, which the selector's crowded rows left short (pause-11)
foreach inst $new_cells { dpl::set_padding_inst $inst 1 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set report [open $stem.placement.txt w]
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  puts $report [format "%s %s %.2f %.2f moved %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]]
}
close $report

# Routing
# The changed nets lose their wires, and so does every base net with metal on M1 to M3 over a new
# cell. The global router's ECO round routes the changed nets, and flow/eco_detail.tcl runs the
# detailed router over the whole block, which sees every net's metal. Holding the other nets as
# special wires instead hid corner spacing and some shorts from the router (pause-11, release-1).
set cell_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
source flow/eco_route.tcl
release_nets [dict values $touched_nets] $cell_boxes
global_route -end_incremental -verbose

write_db $build/place.odb
