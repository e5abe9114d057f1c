# Spare cells for metal fixes, after global placement and ahead of the scan stitch
# Clusters stand on a grid over the rows, each moved to the nearest free place, and clusters are
# added where a site is still farther than the planned reach from every cluster. The reach is 3 um
# short of the 25 um rule, since legalization shifts the cells a little.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set spare_pitch [expr {30 * $dbu}]
set spare_reach [expr {22.0 * $dbu}]

# Cluster contents, from the netlist's own use counts (specification, Floorplan)
set spare_gates {
  inv_0 INVx1 inv_1 INVx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  aoi21_0 AOI21x1 oai21_0 OAI21x1 ao21_0 AO21x1 xnor2_0 XNOR2x2 buf_0 BUFx8 delay_0 HB4xp67
}
set spare_flops {flop_clk_0 clk flop_clk_1 clk}
set spare_axi_flops {flop_axi_0 axi_clk flop_axi_1 axi_clk}

# Free places: rows, less macros, hard blockages and the ECO square
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [expr {67 * $site_width}]
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}

proc spare_box_free {left bottom right top} {
  foreach keepout $::keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} { return 0 }
  }
  for {set y $bottom} {$y < $top} {incr y $::row_height} {
    if {![dict exists $::rows_at $y]} { return 0 }
    set inside 0
    foreach span [dict get $::rows_at $y] {
      lassign $span x1 x2
      if {$left >= $x1 && $right <= $x2} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

# Cluster boxes that fit, four rows tall, on a 1 um grid
set cluster_height [expr {4 * $row_height}]
set free_boxes {}
for {set bottom [$core yMin]} {$bottom + $cluster_height <= [$core yMax]} {incr bottom [expr {4 * $row_height}]} {
  for {set left [$core xMin]} {$left + $cluster_width <= [$core xMax]} {incr left [expr {18 * $site_width}]} {
    if {[spare_box_free $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]} {
      lappend free_boxes [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
    }
  }
}

# Nearest free cluster box to a point
proc spare_place_near {x y} {
  set best ""
  foreach box $::free_boxes {
    lassign $box left bottom right top
    set distance [expr {hypot(($left + $right) / 2.0 - $x, ($bottom + $top) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $box
    }
  }
  if {$best eq ""} { error "spare: no free place for a cluster" }
  return $found
}

# Sites farther than the reach from every planned cluster, one point a row
proc spare_uncovered {clusters reach} {
  set points {}
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    set yc [expr {($y1 + $y2) / 2.0}]
    set spans {}
    foreach box $clusters {
      lassign $box left bottom right top
      set dy [expr {max(0.0, max($bottom - $yc, $yc - $top))}]
      if {$dy > $reach} continue
      set half [expr {sqrt($reach * $reach - $dy * $dy)}]
      lappend spans [list [expr {$left - $half}] [expr {$right + $half}]]
    }
    set reached [expr {$x1 + $::site_width / 2.0}]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if {$from > $reached} break
      set reached [expr {max($reached, $to)}]
    }
    if {$reached < $x2 - $::site_width / 2.0} { lappend points [list [expr {$reached + $::site_width}] $yc] }
  }
  return $points
}

# Grid, then clusters for what it leaves
set clusters {}
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
  for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
    set box [spare_place_near $x $y]
    lassign $box left bottom
    set taken 0
    foreach other $clusters {
      if {abs([lindex $other 0] - $left) < 8 * $dbu && abs([lindex $other 1] - $bottom) < 8 * $dbu} { set taken 1 }
    }
    if {!$taken} { lappend clusters $box }
  }
}
set grid_clusters [llength $clusters]
for {set round 0} {$round < 100} {incr round} {
  set points [spare_uncovered $clusters $spare_reach]
  if {![llength $points]} break
  lassign [lindex $points 0] x y
  lappend clusters [spare_place_near [expr {round($x)}] [expr {round($y)}]]
}
if {[llength [spare_uncovered $clusters $spare_reach]]} { error "spare: sites left uncovered after 100 added clusters" }

# Register file region: the middle 90% of its cells in each direction
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match axi_regfile.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] < 100} { error "spare: only [llength $xs] register file cells found" }
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 20}]
set high [expr {[llength $xs] * 19 / 20}]
set regfile_region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
odb::dbStringProperty_create $block spare_regfile_region $regfile_region

proc spare_in_region {box} {
  lassign $box left bottom right top
  lassign $::regfile_region x1 y1 x2 y2
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}
# At least two clusters there, the second at the quarter point farthest from the first
lassign $regfile_region x1 y1 x2 y2
set quarters {}
foreach fx {0.25 0.75} {
  foreach fy {0.25 0.75} {
    lappend quarters [list [expr {round($x1 + $fx * ($x2 - $x1))}] [expr {round($y1 + $fy * ($y2 - $y1))}]]
  }
}
for {set added 0} {$added < 2} {incr added} {
  set inside {}
  foreach box $clusters {
    if {[spare_in_region $box]} { lappend inside $box }
  }
  if {[llength $inside] >= 2} break
  set best ""
  foreach point $quarters {
    lassign $point x y
    set nearest 1e12
    foreach box $inside {
      lassign $box left bottom right top
      set nearest [expr {min($nearest, hypot(($left + $right) / 2.0 - $x, ($bottom + $top) / 2.0 - $y))}]
    }
    if {$best eq "" || $nearest > $best} {
      set best $nearest
      set chosen $point
    }
  }
  set box [spare_place_near {*}$chosen]
  if {![spare_in_region $box]} { error "spare: no free place for a cluster in the register file region" }
  lappend clusters $box
}
set regfile_clusters 0
foreach box $clusters { incr regfile_clusters [spare_in_region $box] }

# Nearest scan enable net to a point
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
proc spare_scan_enable {x y} {
  set best ""
  foreach flop $::scan_flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [[$flop findITerm SE] getNet]
    }
  }
  return $net
}

# Cells, in rows of the cluster box from its lower-left corner
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set cells 0
set index 0
set kept {}
set kept_nets {}
foreach box $clusters {
  lassign $box left bottom right top
  set prefix [format spare.c%02d $index]
  set contents [concat $spare_gates]
  set flops $spare_flops
  if {[spare_in_region $box]} {
    set flops [concat $flops $spare_axi_flops]
  }
  set x $left
  set y $bottom
  set placed {}
  foreach {name master} [concat tie_high TIEHIx1 tie_low TIELOx1 $contents] {
    set width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
    if {$x + $width > $right} {
      set x $left
      incr y $row_height
    }
    lappend placed [spare_cell $prefix.$name $master $x $y]
    incr x $width
  }
  foreach {name clock} $flops {
    set width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]
    if {$x + $width > $right} {
      set x $left
      incr y $row_height
    }
    set flop [spare_cell $prefix.$name SDFHx1 $x $y]
    lappend placed $flop
    incr x $width
  }

  # Inputs and D on the cluster's tie-low, outputs open, the gates kept from repair
  set low [odb::dbNet_create $block $prefix.low]
  [[$block findInst $prefix.tie_low] findITerm L] connect $low
  foreach inst $placed {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        switch $pin {
          D { $iterm connect $low }
          SE { $iterm connect [spare_scan_enable $left $bottom] }
          CLK {}
          SI {}
          default { error "spare: unknown flop pin $pin" }
        }
      } else {
        $iterm connect $low
      }
    }
    if {[string match SDFH* $master]} {
      set clock [expr {[string match *flop_axi* [$inst getName]] ? "axi_clk" : "clk"}]
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    } else {
      lappend kept $inst
    }
    incr cells
  }
  lappend kept_nets $low
  incr index
}
puts [format "spare: %d clusters (%d on the grid, %d with axi_clk flops), %d cells; register file region (%.1f %.1f) to (%.1f %.1f) um" \
  [llength $clusters] $grid_clusters $regfile_clusters $cells \
  {*}[lmap coordinate $regfile_region {expr {$coordinate / double($dbu)}}]]

# Revision ties beside their read gates, all kept
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "axi_regfile.revision_id.revision_bit\\\[$bit\\\]"
  set gate [$block findInst $prefix.read_gate]
  if {$gate eq "NULL"} { error "spare: no read gate for revision bit $bit" }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach tie {tie_low tie_high} {
    set inst [$block findInst $prefix.$tie]
    if {$inst eq "NULL"} { error "spare: no $tie for revision bit $bit" }
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
  }
  lappend kept $gate [$block findInst $prefix.tie_low] [$block findInst $prefix.tie_high]
  lappend kept_nets [$block findNet $prefix.low] [$block findNet $prefix.high]
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
