# Holds a gemv_engine database and the flow settings to the floorplan and scan targets
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan, from the floorplan database
set floorplan_path $::env(FLOORPLAN)
if {![file exists $floorplan_path]} { error "check_floorplan: no floorplan database $floorplan_path" }
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_path
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {$utilization < 54.5 || $utilization > 57.5} {
  fail [format "utilization at the floorplan is %.1f%%, the target is 56%% (54.5 to 57.5)" $utilization]
}
set aspect [expr {[$core dy] / double([$core dx])}]
if {$aspect < 1.4 || $aspect > 1.6} { fail [format "core height to width is %.2f, the target is about 1.5" $aspect] }

# Macros: banks in two columns on the side edges, SRAM pairs on the south edge, pins to the center
# All pins of both macros lie on their west edge in R0, so MY and R180 turn them east.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}
proc index_of {inst} { regexp {.*?(\d+)\D*$} [$inst getName] -> index; return $index }

# Placed macros snap to the M4 tracks, so positions are judged to within half a micron
proc near {a b} { return [expr {abs($a - $b) <= $::dbu / 2}] }
set banks {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { dict set banks [index_of $inst] $inst }
    fakeram_256x128 { dict set srams [index_of $inst] $inst }
  }
}
if {[dict size $banks] != 8 || [dict size $srams] != 4} { fail "found [dict size $banks] banks and [dict size $srams] activation SRAMs" }
# Stacked banks stand exactly eight rows apart (2.16 um, also a whole number of M4 tracks), so that
# the wire on a bank's lowest pin clears the bank below. The gap is held to the database unit.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bank_gap [expr {8 * $row_height}]
set column_top 0
dict for {index inst} $banks {
  set box [$inst getBBox]
  set column_top [expr {max($column_top, [$box yMax])}]
  if {$index % 2 == 0} {
    if {![near [$box xMin] [$core xMin]] || [$inst getOrient] ne "MY"} { fail "bank W$index must stand on the west edge with its pins east (MY), it is [$inst getOrient] at x [um [$box xMin]]" }
  } else {
    if {![near [$box xMax] [$core xMax]] || [$inst getOrient] ne "R0"} { fail "bank W$index must stand on the east edge with its pins west (R0), it is [$inst getOrient] at x [um [$box xMax]]" }
  }
  if {$index < 2} {
    if {![near [$box yMin] [$core yMin]]} { fail "bank W$index is not at the bottom of its column" }
  } elseif {[dict exists $banks [expr {$index - 2}]]} {
    set gap [expr {[$box yMin] - [[[dict get $banks [expr {$index - 2}]] getBBox] yMax]}]
    if {$gap != $bank_gap} { fail "bank W$index stands [um $gap] um above the bank below, the gap must be eight rows ([um $bank_gap] um)" }
  }
}
set previous ""
dict for {index inst} [lsort -stride 2 -integer -index 0 $srams] {
  set box [$inst getBBox]
  if {![near [$box yMin] [$core yMin]]} { fail "activation SRAM A$index is not on the south edge" }
  set want [expr {$index % 2 == 0 ? "east" : "west"}]
  set orientation [expr {$index % 2 == 0 ? "R180" : "MX"}]
  if {[$inst getOrient] ne $orientation} { fail "activation SRAM A$index is [$inst getOrient] with its pins [pin_side $inst], it must be $orientation with its pins to the $want and its read data at the top" }

  # Read data must leave at the top, next to the selector
  set read_bottom [$box yMax]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set read_bottom [expr {min($read_bottom, $y)}]
  }
  if {$read_bottom < ([$box yMin] + [$box yMax]) / 2} { fail "activation SRAM A$index has read data pins down to y [um $read_bottom], below the middle of the macro" }
  if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} { fail "activation SRAM A$index is not east of A[expr {$index - 1}]" }
  if {$index % 2 == 1 && $previous ne "" && [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]] < 4} { fail "the pin channel of A[expr {$index - 1}] and A$index is narrower than 4 um" }
  set previous $inst
}

# Halos: no row within 2 um of a macro, and the soft blockages at the channel mouths and for the ECO
set halo [expr {2 * $dbu - 1}]
foreach inst [concat [dict values $banks] [dict values $srams]] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] comes within 2 um of [$inst getName]"
      break
    }
  }
}
# ECO room: the register file's 16 um square from the floorplan, and the selector loop's 8 um square
# once global placement has set it
set soft 0
set squares [dict create 8 0 16 0]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
  set box [$blockage getBBox]
  foreach size {8 16} {
    if {[$box getDX] == $size * $dbu && [$box getDY] == $size * $dbu} { dict incr squares $size }
  }
}
if {$soft < 3} { fail "found $soft soft blockages, expected two channel mouths and the register file's ECO square" }
if {[dict get $squares 16] != 1} { fail "found [dict get $squares 16] ECO squares of 16 um, expected the register file's" }
if {[dict get $squares 8] != 1} { fail "found [dict get $squares 8] ECO squares of 8 um, expected one beside the selector loop" }

# Pins by edge, supplies on the M9 mesh
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$shape getTechLayer] getName], not M9" }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {[string match {[wa]_*} $name]} {
    set want west
  } elseif {[string match r_* $name]} {
    set want east
  } else {
    set want north
  }
  if {$edge ne $want} {
    fail "pin $name is on the $edge edge, it belongs on the $want"
  } elseif {$want ne "north" && [$box yMin] < $column_top} {
    fail "pin $name is beside a bank column, it belongs above it"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer < 2 || $layer > 7} { fail "pin $name is on [[$shape getTechLayer] getName], signals use M2 to M7" }
    }
  }
}

# Routing layers in the flow settings
set rc [read [open flow/rc.tcl]]
if {![regexp -line {^set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)$} $rc -> signal_low signal_high clock_low clock_high]} {
  fail "flow/rc.tcl sets no signal and clock routing layers"
} elseif {$signal_low < 2 || $signal_high > 7 || $clock_low < 2 || $clock_high > 7} {
  fail "flow/rc.tcl routes signals on M$signal_low-M$signal_high and clocks on M$clock_low-M$clock_high, the target is within M2 to M7"
}
set mesh {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set mesh [[$wire getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $mesh $layer]} { fail "the power grid has no $layer straps" }
}

# Scan chains, once stitched: eight, each from scan_in to scan_out on one clock
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan input or scan_out port reached from a net, through buffers and inverters that repair added
proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set scan_flops $inst 0
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {[dict size $scan_flops] == 0} {
  fail "the design has no scan flops"
} elseif {$stitched == 0} {
  puts "check_floorplan: scan chains are not stitched yet, not judged"
} else {
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 6 ? "clk" : "axi_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [next_in_chain $net]
      if {[llength $next] != 1} { fail "chain $chain splits or stops after $length flops ([llength $next] successors)"; break }
      set next [lindex $next 0]
      if {$next eq "scan_out\[$chain\]"} break
      if {[string match scan_out* $next]} { fail "chain $chain ends at $next"; break }
      if {![dict exists $scan_flops $next]} { fail "chain $chain reaches [$next getName], which is no scan flop"; break }
      if {[dict get $scan_flops $next]} { fail "chain $chain meets [$next getName] a second time"; break }
      dict set scan_flops $next 1
      set clock [clock_port_of [$next findITerm CLK]]
      if {$clock ne $want} { fail "chain $chain holds [$next getName] on $clock, it carries only $want flops"; break }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    puts "check_floorplan: chain $chain, $length flops on $want"
  }
  set missing 0
  dict for {flop seen} $scan_flops { if {!$seen} { incr missing } }
  if {$missing} { fail "$missing scan flops are on no chain" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FLOORPLAN FAIL $failure" }
  error "check_floorplan: [llength $failures] failures in $::env(DB)"
}
puts [format "FLOORPLAN PASS %s meets the floorplan and scan targets (utilization %.1f%%)" $::env(DB) $utilization]
