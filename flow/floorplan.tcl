# Floorplan of gemv_engine
source flow/setup.tcl

read_verilog $build/synth.v
link_design gemv_engine

set ::scan_free 1
read_sdc constraints/gemv_engine_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Outline
# The core is a 2:3 portrait whose area puts cells and macros at 56% after scan replacement and taps,
# from the first full synthesis. Width and height are whole sites and rows. The die adds four rows
# all round for the pins.
set core_width 170.1
set core_height 255.15
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source flow/rc.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master, each numbered by the last index in its instance name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {.*?(\d+)\D*$} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

# Weight banks
# Even banks form the west column and odd banks the east column, W0 and W1 at the south. All pins sit
# on the macro's west edge, so the west column is mirrored to face the center.
# Stacked banks are kept 2.16 um apart. A bank's lowest pin (read_data[0] on M4) lies 24 nm above
# its bottom edge, and with the banks abutted no wire on it clears the obstruction of the bank below.
# place_macro snaps each bank to the 48 nm M4 grid, and 2.16 um is the smallest gap that is both a
# whole number of rows (eight) and of M4 tracks, so every gap comes out the same.
set bank [$db findMaster fakeram7_64x256]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set bank_gap 2.16
foreach entry [macros_of $block fakeram7_64x256] {
  lassign $entry index inst
  set y [expr {$core_bottom + ($index / 2) * ($bank_height + $bank_gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $bank_width}] $y] -orientation R0
  }
}
set column_top [expr {$core_bottom + 4 * $bank_height + 3 * $bank_gap}]

# Activation SRAMs
# Two pairs at the south of the center channel. A0 faces A1 and A2 faces A3 across a pin channel,
# and A1 and A2 stand back to back. Every SRAM is also flipped upside down, so its read data pins,
# which lie at the bottom of the pin edge in R0, come out at the channel mouth below the selector.
set sram [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pin_channel 5.0
set cluster_width [expr {4 * $sram_width + 2 * $pin_channel}]
set cluster_left [expr {($core_left + $core_right - $cluster_width) / 2}]
set sram_left [list \
  $cluster_left \
  [expr {$cluster_left + $sram_width + $pin_channel}] \
  [expr {$cluster_left + 2 * $sram_width + $pin_channel}] \
  [expr {$cluster_left + 3 * $sram_width + 2 * $pin_channel}]]
foreach entry [macros_of $block fakeram_256x128] {
  lassign $entry index inst
  set orientation [expr {$index % 2 == 0 ? "R180" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $sram_left $index] $core_bottom] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows, halos and taps
# Cutting rows 2 um around every macro gives the halo on each side that faces cells. Rows left
# shorter than 5 um, such as those in the pin channels, are dropped. The 9.4 um gaps between the
# bank columns and the activation SRAMs keep their rows: the clock buffers of W0, W1 and the
# activation SRAMs stand there (with a 10 um floor they were legalized 40 um away, grt-2).
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 5

# Side gaps
# The gaps between the bank columns and the activation SRAMs have rows (see above) for the clock
# buffers of W0, W1 and the activation SRAMs. Left open, they also drew the activation loader's
# write registers, whose clock leaves then ran 100 um down the gaps, where the macro grid's M5
# straps leave few vertical tracks (grt-3: 98 ps at TT). Hard blockages keep logic out of them,
# except for a window at the foot of each gap and one level with the W0 and W1 clock pins. The rows
# stay, since the grid's M7 straps reach the window rows through them (route-2).
set gap_top [expr {$core_bottom + $sram_height + 2}]
set bank_pin_y [expr {$core_bottom + $bank_height}]
# Their edges fall on row edges: a row that a blockage covers only in part keeps its endcaps, which
# the legalizer's check then fails (DPL-0004, place-9).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc row_edge {y direction} {
  set rows [expr {($y - $::core_bottom) / $::row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$::core_bottom + $rows * $::row_height}]
}
# They stop short of the endcaps at both ends of each row. With the endcaps taken out, 6.9% of
# the rows lay over 30 um from a tap (signoff --early on place-8); taps inside a hard blockage fail
# the legalizer's check (DPL-0004).
proc row_span {x0 x1} {
  set left ""
  set right ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < round($x0 * $::dbu) || [$box xMax] > round($x1 * $::dbu)} continue
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
  }
  if {$left eq ""} { error "floorplan: no rows between $x0 and $x1 um" }
  return [list [expr {$left / double($::dbu)}] [expr {$right / double($::dbu)}]]
}
set tap_width [expr {[[$db findMaster TAPCELL_ASAP7_75t_L] getWidth] / double($dbu)}]
set side_blockages {}
set window_blockages {}
foreach {gap_left gap_right} [list [expr {$core_left + $bank_width}] $cluster_left \
    [expr {$cluster_left + $cluster_width}] [expr {$core_right - $bank_width}]] {
  lassign [row_span $gap_left $gap_right] row_left row_right
  set x0 [expr {$row_left + $tap_width}]
  set x1 [expr {$row_right - $tap_width}]
  lappend side_blockages [list $x0 [row_edge [expr {$core_bottom + 2.16}] up] $x1 [row_edge [expr {$bank_pin_y - 2.5}] down]]
  lappend side_blockages [list $x0 [row_edge [expr {$bank_pin_y + 2.5}] up] $x1 [row_edge $gap_top up]]
  lappend window_blockages [list $x0 $core_bottom $x1 [row_edge [expr {$core_bottom + 2.16}] up]]
  lappend window_blockages [list $x0 [row_edge [expr {$bank_pin_y - 2.5}] down] $x1 [row_edge [expr {$bank_pin_y + 2.5}] up]]
}
foreach region $side_blockages { create_blockage -region $region }

# The windows are soft. Timing-driven placement put 14 of the activation loader's write registers in
# the window beside the W0 clock pin, 150 um from their a_data pins, and their clock leaf then took
# four slew buffers in a row (port skew 101.4 ps at SS, signoff-2). Global placement now stays out,
# and the legalizer still puts the clock buffers there.
foreach region $window_blockages { create_blockage -region $region -soft }

# Any tap that tapcell put inside a blockage goes, since the endcaps already tap these short rows
set removed_taps 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set cell [$inst getBBox]
  foreach region $side_blockages {
    lassign $region x0 y0 x1 y1
    if {[$cell xMax] > round($x0 * $dbu) && [$cell xMin] < round($x1 * $dbu) &&
        [$cell yMax] > round($y0 * $dbu) && [$cell yMin] < round($y1 * $dbu)} {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
puts "floorplan: $removed_taps taps taken out of the side-gap blockages"

# Channel mouths
# The placer packs cells against the north ends of the pin channels, where 270 wires of each pair
# leave. Soft blockages keep global placement out and still let the legalizer use the sites.
foreach channel_left [list [expr {$cluster_left + $sram_width}] [expr {$cluster_left + 3 * $sram_width + $pin_channel}]] {
  create_blockage -region [list [expr {$channel_left - 4}] [expr {$core_bottom + $sram_height}] \
    [expr {$channel_left + $pin_channel + 4}] [expr {$core_bottom + $sram_height + 12}]] -soft
}

# ECO room
# The pause bit adds about 60 gates and 3 flops beside the selector's loop and the register file.
# Global placement leaves 16 um squares empty there, so free sites remain after legalization. The
# register file's square is set here. The loop's square follows the loop, which only global
# placement can place, so it is set in that stage.
set center [expr {($core_left + $core_right) / 2}]
create_blockage -region [list [expr {$center - 8}] [expr {$core_top - 20}] \
  [expr {$center + 8}] [expr {$core_top - 4}]] -soft

source flow/scan_replace.tcl

# Pins
# Streams enter the west edge above the bank column, results leave the east edge above the other
# column, and the register interface, clocks, resets and scan sit on the north edge.
proc ports_named {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $names]
}
set band_bottom [expr {$column_top + 4}]
set band_top [expr {$core_top - 4}]
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names [ports_named $block {w_* a_*}]
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [ports_named $block {r_*}]
set_io_pin_constraint -region top:* -pin_names [ports_named $block {s_axi_* clk axi_clk rst_n axi_rst_n scan_* test_mode}]

# Buses keep their bit order, in groups small enough for the pin placer's sections
foreach bus {w_data a_data r_data s_axi_wdata s_axi_rdata} {
  set bits [ports_named $block [list $bus\[*\]]]
  for {set first 0} {$first < [llength $bits]} {incr first 64} {
    set_io_pin_constraint -pin_names [lrange $bits $first [expr {$first + 63}]] -group -order
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

source flow/pdn.tcl

write_db $build/floorplan.odb
