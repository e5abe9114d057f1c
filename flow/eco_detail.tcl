# Detailed routing of the pause ECO over the whole block, from the database of flow/eco_pause.tcl
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/place.odb
source flow/rc.tcl
set block [ord::get_db_block]
set stem $build/reports/eco_detail
file mkdir [file dirname $stem]
if {![grt::have_routes]} { error "eco_detail: place.odb holds no global routes" }

# Pins that an earlier attempt left without an access point (DRT-1231, on nets that the ECO did not
# touch): their nets lose their wires too and are routed again along their global routes
set released 0
if {[info exists ::env(RELEASE_PINS)] && [file exists $::env(RELEASE_PINS)]} {
  set file [open $::env(RELEASE_PINS)]
  foreach pin [split [string trim [read $file]] "\n"] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_detail: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_detail: no net on pin $pin" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  close $file
}
puts "eco_detail: $released more nets released for pins without an access point"

# Wires cut on a pin
# The router splits each wire where it crosses a worker's boundary, which lies on a gcell line. A
# wire of the base that was split on a pin is taken up by the workers on both sides of that line,
# and the one that holds none of the pin's access points stops with DRT-1231 (release-2: a scan
# enable and a scan input, split on the flops' M2 pins at x 51.870 and 124.830 um). Such nets lose
# their wires and are routed again along their global routes.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch [$inst getOrient] {
        R0 { lappend boxes [list [[$box getTechLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { lappend boxes [list [[$box getTechLayer] getName] [expr {$x + $x0}] [expr {$y - $y1}] [expr {$x + $x1}] [expr {$y - $y0}]] }
        MY { lappend boxes [list [[$box getTechLayer] getName] [expr {$x - $x1}] [expr {$y + $y0}] [expr {$x - $x0}] [expr {$y + $y1}]] }
        R180 { lappend boxes [list [[$box getTechLayer] getName] [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]] }
        default { error "eco_detail: [$inst getName] has orientation [$inst getOrient]" }
      }
    }
  }
  return $boxes
}

set grid [$block getGCellGrid]
set lines_x {}
foreach x [$grid getGridX] { dict set lines_x $x 1 }
set lines_y {}
foreach y [$grid getGridY] { dict set lines_y $y 1 }
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set cut_nets 0

# The metal fix must leave the upper layers as the base has them (HOLD_LAYERS), so a cut net with a
# wire there keeps it. Should the router then stop on one of its pins, eco_detail.sh releases it.
set held_layers [expr {[info exists ::env(HOLD_LAYERS)] ? $::env(HOLD_LAYERS) : ""}]
foreach layer $held_layers {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} { error "eco_detail: no layer $layer to hold" }
}
set held_nets 0
set cut_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue

  # Ends of the wire's segments that lie on a gcell line
  set ends {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    lappend ends [list [[$path cget -layer] getName] [$point getX] [$point getY]]
    while {[$paths getNextShape $path_shape]} {
      if {[[$path_shape cget -shape] isVia]} continue
      set point [$path_shape cget -point]
      lappend ends [list [[$path_shape cget -layer] getName] [$point getX] [$point getY]]
    }
  }
  set on_line {}
  foreach end $ends {
    lassign $end layer x y
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} { lappend on_line $end }
  }
  if {![llength $on_line]} continue

  # Pins of the net that such an end lies on
  set boxes {}
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    foreach end $on_line {
      lassign $end layer x y
      if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
        lappend boxes {*}[pin_boxes $iterm]
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set cut 0
  foreach end $on_line {
    lassign $end layer x y
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set cut 1 }
    }
  }
  if {$cut && [llength $held_layers]} {
    foreach end $ends {
      if {[lindex $end 0] in $held_layers} {
        set cut 0
        incr held_nets
        break
      }
    }
  }
  if {$cut} {
    odb::dbWire_destroy [$net getWire]
    lappend cut_names [$net getName]
    incr cut_nets
  }
}
set file [open $stem.cut_nets.txt w]
foreach name $cut_names { puts $file $name }
close $file
puts "eco_detail: $cut_nets nets released for a wire cut on one of their pins"
if {[llength $held_layers]} { puts "eco_detail: $held_nets cut nets kept for their wires on $held_layers" }

# The base's access points go, since the router's write-back of new ones crashed on them once
# instances had been removed (pause-3)
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}

detailed_route \
  -output_drc $stem.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -or_seed 1 \
  -verbose 1

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { incr open_nets }
}
puts "eco_detail: [drt::detailed_route_num_drvs] router markers, $open_nets nets of two or more pins without a wire"

write_db $build/route.odb
write_def $build/route.def
