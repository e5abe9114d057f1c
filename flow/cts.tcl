# Clock trees for clk and axi_clk, then timing repair against the built trees
source flow/setup.tcl
read_db $build/place.odb
source flow/rc.tcl

set ::scan_free 1
read_sdc constraints/gemv_engine_func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Clock wires are routed on M4 to M7. The platform's clock figure of 51 ohm/um overstates them, so
# the trees are estimated with M5, which is what most of the trunk uses.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the twelve macros a tree of their own, clocked well before the flops.
# We take them off clk here and hang each one on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} { error "cts: [$inst getName]/clk is on [[$pin getNet] getName], not on clk" }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Trees
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# Port budgets and clock latency now follow the trees
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin at SS, midway between early and late
proc clock_arrival_at {pin_name clock} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock slow]} { error "cts: no $clock arrival at $pin_name" }
  return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# Buffers of the ungated clk tree, reached from the port through buffers alone
proc ungated_buffers {root_name} {
  set block [ord::get_db_block]
  set found {}
  set current [list [$block findNet $root_name]]
  while {[llength $current]} {
    set next {}
    foreach net $current {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found $inst
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set current $next
  }
  return $found
}

# SRAM clocks
# Each SRAM gets its own buffer beside its clock pin, fed from the ungated tree at the point whose
# arrival is about 100 ps ahead of the flops, with a penalty of 0.1 ps a micron for the distance.
# The SRAM is then clocked about 70 ps ahead of the flops at SS (about 40 ps at FF), which covers
# most of its 50 ps hold time and spares the hold buffers on its inputs.
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - 100}]
set candidates {}
foreach buffer [ungated_buffers clk] {
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] - x y
  lappend candidates [list [clock_arrival_at [$buffer getName]/A clk] $x $y [$input getNet]]
}
puts "cts: [llength $candidates] buffers on the ungated clk tree, register mean [format %.1f $register_mean] ps"

proc tree_net_for {candidates x y target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate arrival cx cy net
    set cost [expr {abs($arrival - $target) + 0.1 * (abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}

set sram_buffers {}
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] - x y
  set best [tree_net_for $candidates $x $y $target]
  # Banks have rows beside their pin face. The activation SRAMs' pins face a channel without rows,
  # so their buffer goes just north of the macro. Legalization moves it onto a site.
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    set location [list $x [expr {[$box yMax] + 3 * $dbu}]]
  } elseif {[$macro getOrient] eq "MY"} {
    set location [list [expr {[$box xMax] + 3 * $dbu}] $y]
  } else {
    set location [list [expr {[$box xMin] - 3 * $dbu}] $y]
  }
  set name sram_clock_buffer_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers $buffer
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late SRAMs
# A flipped activation SRAM has its clock pin at the south end of its channel, so its buffer drives
# about 85 um of wire down the channel. Every SRAM that comes out later than 20 ps ahead of the
# registers is hung again on a net earlier by its miss against the 70 ps aim.
foreach pin $sram_clock_pins buffer $sram_buffers {
  set miss [expr {[clock_arrival_at [[$pin getInst] getName]/clk clk] - ($register_mean - 70)}]
  if {$miss < 50} continue
  lassign [$pin getAvgXY] - x y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [tree_net_for $candidates $x $y [expr {$target - $miss}]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  set arrival [clock_arrival_at $name clk]
  puts [format "cts: %s at %.1f ps, %.1f ps from the register mean" $name $arrival [expr {$arrival - $register_mean}]]
  if {$arrival < $register_mean - 150 || $arrival > $register_mean + 20} { error "cts: $name is clocked too far from the registers" }
}

# Port buffers
# The clk port is driven by a BUFx2 outside the block. Left to itself it carries the root buffers and
# their wire, which gave 227 ps of slew at SS. A BUFx12f beside each clock port now drives the tree,
# so the port sees one pin. axi_clk gets the same cell to keep the trees matched. They go in after the
# trees, because the tree builder skips a clock net that already has a buffer (CTS-0105).
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] - px py
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${port}_port_buffer \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) - 4}]]
  set port_pins [[$bterm getNet] getITerms]
  [[[[lindex $port_pins 0] getInst] findITerm Y] getNet] setSigType CLOCK
  puts "cts: $port port drives [llength $port_pins] pin"
}
estimate_parasitics -placement

# Tree matching
# The axi_clk tree is smaller, so it is shorter. Buffers on the root of the shorter tree bring the
# two mean arrivals at SS within 10 ps, which keeps the clk to axi_clk crossings single-cycle.
proc tree_delay {clock} { return [mean_clock_arrival $clock slow] }
set added 0
while {1} {
  set clk_delay [tree_delay clk]
  set axi_delay [tree_delay axi_clk]
  puts [format "cts: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" $clk_delay $axi_delay]
  set gap [expr {$clk_delay - $axi_delay}]
  if {abs($gap) <= 10} break
  if {[incr added] > 24} { error "cts: the trees are still [format %.1f $gap] ps apart after 24 buffers" }
  set port [expr {$gap > 0 ? "axi_clk" : "clk"}]
  set cell [expr {abs($gap) > 25 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] - px py
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${port}_delay_$added \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) - 4}]]
  estimate_parasitics -placement
}
report_cts
report_clock_skew -setup -corner slow -digits 1

# Repair against the trees
# Setup is repaired with LVT first. Only the paths that LVT can't close may take SLVT cells.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -skip_last_gasp
report_worst_slack -max -digits 1
set lvt_wns [sta::worst_slack_cmd max]
if {$lvt_wns < 30e-12} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -setup_margin 30
  set_dont_use $dont_use_cells
}

# Hold misses before repair, by kind of endpoint
set stem $build/reports/cts
file mkdir [file dirname $stem]
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $stem.hold_before.txt
set kinds [dict create sram 0 scan_input 0 data 0]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    dict incr kinds sram
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    dict incr kinds scan_input
  } else {
    dict incr kinds data
  }
}
puts "cts: hold misses before repair: $kinds"

# Hold at both corners. The SDC already holds 8 ps of uncertainty, so 5 ps more covers the step from
# estimated to extracted wires. The 15 ps used before cost most of 7,456 buffers.
repair_timing -hold -hold_margin 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
detailed_placement
check_placement -verbose

write_db $build/cts.odb
