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

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_pause: no pin $inst_name/$pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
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
# A new cell goes to the free sites nearest to the centroid of the cells that it connects to. An ECO
# square of the floorplan takes it only when the square lies within 20 um of that point, because
# global placement put the selector's loop at the west edge, about 125 um from the square meant for
# it, and the loop's slack leaves no room for the detour (pause-1).
set squares {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box getDX] == 16 * $dbu && [$box getDY] == 16 * $dbu} {
    lappend squares [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $squares] != 2} { error "eco_pause: found [llength $squares] ECO squares, expected 2" }

set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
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
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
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
# has the same ungated clock. It goes into the chain just ahead of that flop.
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
  set chain_link [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $chain_link
  [$neighbour findITerm SI] connect $chain_link
  touch $chain_link
  puts "eco_pause: [$flop getName] on the $clock leaf [[[$neighbour findITerm CLK] getNet] getName], in the chain ahead of [$neighbour getName]"
}

# Constant pins of the new flops are on the new nets above, so nothing is left open
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getNet] eq "NULL"} { error "eco_pause: [$inst getName]/[[$iterm getMTerm] getName] is open" }
  }
}
global_connect

# Legalization moves only the new cells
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

# Routing of the changed nets only
# Left to itself, the detailed router reworks every net of the block (pause-1: 23 GB, 318 markers at
# 40% of its first pass). Every other signal net is held instead: its wires are copied into special
# wires, which both routers take as fixed metal, and the net stays special until routing ends. The
# router deletes the wires of every net it reads, so each held net's own wire is detached meanwhile
# (pause-4 lost them all). A held net with metal on M1 to M3 over a new cell is routed again too,
# since a new cell under a wire left end-of-line markers against it (pause-4).
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set margin [expr {int(0.2 * $dbu)}]
set cell_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc over_new_cell {layer x0 y0 x1 y1} {
  if {[lsearch {M1 M2 M3} $layer] < 0} { return 0 }
  foreach box $::cell_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

set held {}
set released 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
  $net clearGuides
  set wire [$net getWire]
  set shapes {}
  set covers 0
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
          set layer [$shape getTechLayer]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[over_new_cell [$layer getName] {*}$box]} { set covers 1 }
          lappend shapes [list wire $layer {*}$box]
        }
      }
    }
  }
  if {$covers} {
    odb::dbWire_destroy $wire
    touch $net
    incr released
    continue
  }
  set swire ""
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $swire $wire]
}
puts "eco_pause: [llength $held] nets held, $released released from under new cells, [dict size $touched_nets] nets to route"

# The base's access points go, since the router's write-back of new ones crashed on them once
# instances had been removed (pause-3).
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}

global_route -verbose
detailed_route \
  -output_drc $stem.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -or_seed 1 \
  -verbose 1

foreach entry $held {
  lassign $entry net swire wire
  if {$swire ne ""} {
    odb::dbSWire_destroy $swire
    $wire attach $net
  }
  $net clearSpecial
}

# Every net with two or more pins has its wire again
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { incr open_nets }
}
if {$open_nets} { puts "eco_pause: $open_nets nets with two or more pins have no wire" }

write_db $build/route.odb
