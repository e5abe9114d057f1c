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

proc register_groups {} {
  set block [ord::get_db_block]
  set free {}
  set gated {}
  set pending [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net behind_gate
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $behind_gate]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        if {$behind_gate} { lappend gated [$iterm getName] } else { lappend free [$iterm getName] }
      }
    }
  }
  return [list $free $gated]
}
proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names { set sum [expr {$sum + [clock_arrival_at $name clk]}] }
  return [expr {$sum / [llength $pin_names]}]
}
proc add_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Shared trunk
# The tree builder gives the free registers a tree of their own from the root, behind about 155 ps of
# delay buffers that balance it against the clock gates' tree. A free-to-gated path then shares only
# the port buffer, and 5% derate on both sides of the rest cost it about 15 ps (signoff-4: +7.4 ps,
# CRPR 6.1 ps). The free tree's root is hung on the gates' tree instead, at the net whose arrival
# comes closest below its own, and the delay buffers go. The balance that is left is made up below
# the split (Free and gated registers).
set free_root [$block findNet clk_regs]
if {$free_root eq "NULL"} { error "cts: the tree builder made no clk_regs net for the free registers" }
foreach iterm [$free_root getITerms] {
  if {[$iterm isOutputSignal]} { set free_root_buffer [$iterm getInst] }
}
set root_input [$free_root_buffer findITerm A]
lassign [register_groups] free_pins gated_pins
sta::worst_slack_cmd max
set root_arrival [clock_arrival_at [$free_root_buffer getName]/A clk]
set free_gap [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
set root_target [expr {$root_arrival + $free_gap}]
puts [format "cts: free tree root at %.1f ps, gated registers %.1f ps later than free ones" $root_arrival $free_gap]

# Delay buffers between the split and the free root, each with one load
set free_chain {}
set net [$root_input getNet]
while {[llength [$net getBTerms]] == 0} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  lappend free_chain $driver
  set net [[$driver findITerm A] getNet]
}

# Nets of the gates' tree, with the arrival at their loads and their driver's place
set free_side [dict create]
foreach buffer [concat $free_chain [ungated_buffers clk_regs]] { dict set free_side [$buffer getName] 1 }
dict set free_side [$free_root_buffer getName] 1
set taps {}
foreach buffer [ungated_buffers clk] {
  if {[dict exists $free_side [$buffer getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sum 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master] || [dict exists $free_side [[$iterm getInst] getName]]} continue
    set sum [expr {$sum + [clock_arrival_at [$iterm getName] clk]}]
    incr count
  }
  if {!$count} continue
  lassign [$buffer getLocation] x y
  lappend taps [list [expr {$sum / $count}] $x $y $output]
}

# A tap buffer beside the chosen net's driver takes about 20 ps, and 0.3 ps a micron keeps the
# wire to the root short.
set tap_target [expr {$root_target - 20}]
lassign [$free_root_buffer getLocation] root_x root_y
set best ""
foreach tap $taps {
  lassign $tap arrival x y net
  if {$arrival > $tap_target + 5} continue
  set cost [expr {$tap_target - $arrival + 0.3 * (abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  if {$best eq "" || $cost < $best_cost} { set best $tap; set best_cost $cost }
}
if {$best eq ""} { error "cts: no net of the gates' tree arrives before [format %.1f $tap_target] ps" }
lassign $best tap_arrival tap_x tap_y tap_net
$root_input disconnect
set tap [add_clock_buffer BUFx12f_ASAP7_75t_L free_root_tap $tap_x $tap_y]
$root_input connect [[$tap findITerm Y] getNet]
[$tap findITerm A] connect $tap_net
foreach buffer [lreverse $free_chain] {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts [format "cts: free tree root hung on %s (%.1f ps at its loads, aim %.1f ps), %d delay buffers removed" \
  [$tap_net getName] $tap_arrival $tap_target [llength $free_chain]]
estimate_parasitics -placement

# SRAM clocks
# Each SRAM gets its own buffer beside its clock pin, fed from the ungated tree at the point whose
# arrival is about 100 ps ahead of the flops, with a penalty of 0.3 ps a micron for the distance (0.1 ps chose a net 140 um away).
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
    set cost [expr {abs($arrival - $target) + 0.3 * (abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}


# Each SRAM's clock pin gets a BUFx12f beside it (a BUFx6f gave 62 to 70 ps at SS in cts-8).
# A bank's buffer stands in the rows beside its pin. An activation SRAM's pin lies at the south end
# of a pin channel without rows, so its buffer stands in the window at the foot of the gap beside
# the SRAM pair, level with the pin and about 20 um from it over the SRAM. Driven straight down the
# channel, the 25 fF clock pin saw 102 ps of slew at SS (grt-2).
# Every buffer below the top of the activation SRAMs is fed by a BUFx12f in the rows just above
# the gap, and an activation SRAM's feed passes a repeater in the window level with the W0 and W1
# clock pins on the way down. With one long wire from the top of the gap, the router's detour over
# the bank column made 176 um of it, and 105 ps at TT (grt-3).
set activation_left ""
set activation_right ""
set activation_top ""
set bank_pin_y ""
foreach pin $sram_clock_pins {
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] - x y
  if {[[[$pin getInst] getMaster] getName] ne "fakeram_256x128"} {
    if {$bank_pin_y eq "" || $y < $bank_pin_y} { set bank_pin_y $y }
    continue
  }
  if {$activation_left eq "" || [$box xMin] < $activation_left} { set activation_left [$box xMin] }
  if {$activation_right eq "" || [$box xMax] > $activation_right} { set activation_right [$box xMax] }
  if {$activation_top eq "" || [$box yMax] > $activation_top} { set activation_top [$box yMax] }
}
set activation_middle [expr {($activation_left + $activation_right) / 2}]
set feed_y [expr {$activation_top + 3 * $dbu}]

proc chain_to {first master name x y} {
  set buffer [add_clock_buffer $master $name $x $y]
  $first connect [[$buffer findITerm Y] getNet]
  return [$buffer findITerm A]
}

# A tap buffer stands beside the driver of the tree net that an SRAM hangs on, so that the net sees
# one pin close by and the long wire to the SRAM is the tap's own. Hung on directly, the SRAM feeds
# broke the slew limit on five leaves of the clock gates' tree, whose slew buffers then made those
# gates' registers up to 100 ps late (cts-17).
proc hang_tap {tap_input net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      [$tap_input getInst] setLocation $dx $dy
    }
  }
  $tap_input connect $net
}

set sram_buffers {}
set sram_feeds {}
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] - x y
  set box [$macro getBBox]
  set name sram_clock_buffer_[llength $sram_buffers]
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    set buffer_x [expr {$x < $activation_middle ? $activation_left - 3 * $dbu : $activation_right + 3 * $dbu}]
  } elseif {[$macro getOrient] eq "MY"} {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  }
  set buffer [add_clock_buffer BUFx12f_ASAP7_75t_L $name $buffer_x $y]
  $pin connect [[$buffer findITerm Y] getNet]
  set first [$buffer findITerm A]
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    set first [chain_to $first BUFx12f_ASAP7_75t_L ${name}_repeater $buffer_x $bank_pin_y]
  }
  if {$y < $activation_top} {
    set first [chain_to $first BUFx12f_ASAP7_75t_L ${name}_feed $buffer_x $feed_y]
  }
  lassign [[$first getInst] getLocation] fx fy
  set first [chain_to $first BUFx12f_ASAP7_75t_L ${name}_tap $fx $fy]
  hang_tap $first [tree_net_for $candidates $fx $fy $target]
  lappend sram_buffers $buffer
  lappend sram_feeds $first
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late SRAMs
# Every SRAM that comes out later than 20 ps ahead of the registers is hung again on a net earlier
# by its miss against the 70 ps aim.
foreach pin $sram_clock_pins first $sram_feeds {
  set miss [expr {[clock_arrival_at [[$pin getInst] getName]/clk clk] - ($register_mean - 70)}]
  if {$miss < 50} continue
  foreach iterm [[[[$first getInst] findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { set feed $iterm }
  }
  lassign [[$feed getInst] getLocation] fx fy
  $first disconnect
  hang_tap $first [tree_net_for $candidates $fx $fy [expr {$target - $miss}]]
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

# Clock slew
# Signoff holds every clock pin to 60 ps of slew at TT. After the trees, a few sinks stand far from
# their leaf buffer (a flop 90 um from the rest of its cluster read 113 ps at TT in grt-2), and the
# port buffer drives about 110 um to the root. On these estimates SS reads about 15% above TT for a
# wire-bound pin, but the router's detours add more: leaf inputs read 60 to 73 ps here at SS and
# 63 to 68 ps at TT after global routing (grt-3). Every clock pin over 55 ps at SS is treated,
# a net at a time:
# - where one or two pins are over, or at most half the net's loads, each gets a BUFx12f of its
#   own, halfway between the driver and it;
# - on any other net, the farther half of the pins over get a BUFx12f among them.
# In cts-13 a lone pin over on a net of two loads took the second rule, so its buffer stood beside
# it and the long wire stayed in front: four passes stacked four buffers at the clk root.
# Handing all loads to a new buffer, which the first version of this pass did, changes nothing on a
# wire-bound net and made a BUFx6f drive what a BUFx12f had driven (cts-8, stopped). Making the
# driver stronger instead stopped the estimator (EST-0104, cts-9 and cts-10), by swapMaster and by
# replace_cell alike.
set clock_slew_limit 55
proc clock_input_pins_over {limit_ps} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      if {$slew > $limit_ps} { lappend over [list $iterm $slew] }
    }
  }
  return $over
}
proc centroid {iterms} {
  set sx 0.0; set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
proc isolate_clock_pins {iterms x y} {
  set pins {}
  foreach iterm $iterms { lappend pins [sta::find_pin [$iterm getName]] }
  # insert_buffer appends a number to the name, so the new buffer is found from a load. It also
  # put the buffer beside the loads whatever -location said (cts-12: four in a row at the root, the
  # long wire left in front of them), so the buffer is moved where it belongs.
  insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clock_slew_buffer
  set net [[lindex $iterms 0] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
    }
  }
}
set slew_buffers 0
estimate_parasitics -placement
sta::worst_slack_cmd max
for {set pass 1} {$pass <= 4} {incr pass} {
  set over [clock_input_pins_over $clock_slew_limit]
  puts "cts: clock slew pass $pass, [llength $over] clock pins over $clock_slew_limit ps at SS"
  if {![llength $over]} break
  set by_net [dict create]
  foreach entry $over {
    lassign $entry iterm slew
    puts [format "cts:   %s %.1f ps" [$iterm getName] $slew]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] - dx dy
    } else {
      lassign [$driver getAvgXY] - dx dy
    }
    # Each pin gets a buffer of its own here. In cts-17 an SRAM feed 90 um south of the driver and a
    # leaf 70 um north of it shared one, which stood beside the driver, and four passes stacked
    # four buffers there: the leaf's 304 registers came 70 ps late and hold repair ran out of buffers.
    if {[llength $iterms] <= 2 || 2 * [llength $iterms] <= $loads} {
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - px py
        isolate_clock_pins [list $iterm] [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
        incr slew_buffers
      }
      continue
    }
    set by_distance {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set by_distance [lsort -real -decreasing -index 0 $by_distance]
    set far {}
    foreach entry [lrange $by_distance 0 [expr {([llength $by_distance] + 1) / 2 - 1}]] { lappend far [lindex $entry 1] }
    lassign [centroid $far] cx cy
    isolate_clock_pins $far $cx $cy
    incr slew_buffers
  }
  # The timer reads stale slews after insert_buffer until a full update: cts-11 repeated its first
  # pass four times on pins that already had their buffer, and chained up to four in front of them.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "cts: $slew_buffers clock slew buffers, [llength [clock_input_pins_over $clock_slew_limit]] clock pins still over $clock_slew_limit ps at SS"

# Free and gated registers
# The tree builder times the free registers' own tree against the clock gates' inputs, not against the
# registers behind the gates. Those came out up to 120 ps later than the free ones at FF, and hold
# repair ran out of buffers on the scan paths between the two (cts-17 and cts-18, RSZ-0060 at 9,445
# buffers). Buffers in front of the free registers' root, below the tap, bring the two means within
# 11 ps at SS.
lassign [register_groups] free_pins gated_pins
for {set added 0} {1} {incr added} {
  sta::worst_slack_cmd max
  set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
  puts [format "cts: %d free and %d gated registers, gated %.1f ps later at SS" [llength $free_pins] [llength $gated_pins] $gap]
  # A BUFx2 takes about 22 ps, so a smaller gap than half of that stays
  if {$gap <= 11} break
  if {$added >= 16} { error "cts: free registers still [format %.1f $gap] ps early after 16 buffers" }
  set cell [expr {$gap > 25 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  lassign [$free_root_buffer getLocation] bx by
  insert_buffer -load_pins [list [sta::find_pin [$free_root_buffer getName]/A]] -buffer_cell $cell \
    -buffer_name free_clock_delay_$added
  foreach iterm [[[$free_root_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $bx $by
      [$iterm getInst] setPlacementStatus PLACED
      [$iterm getNet] setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}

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

source flow/scan_restitch.tcl
estimate_parasitics -placement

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

# Selector loop
# The pause ECO adds a stall term to the selector's loop, so the base keeps 60 ps there on extracted
# wires. final-3 read 37.5 ps with the same 30 ps margin as every other path. The loop's registers get
# 50 ps more setup uncertainty while it is repaired, with SLVT allowed.
source flow/selector_margin.tcl
selector_margin_set 50
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 30
set_dont_use $dont_use_cells
selector_margin_clear
report_worst_slack -max -digits 1

# Hold misses before repair, by kind of endpoint and corner
set stem $build/reports/cts
file mkdir [file dirname $stem]
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $stem.hold_before.txt
source flow/hold_kinds.tcl
hold_kinds "cts: before hold repair" 5
set buffers_before [llength [get_cells -quiet hold*]]

# Hold at both corners, with a margin for each kind of endpoint: the 90th percentile of its loss from
# this estimate to extracted wires at FF (holdstep-1) and 5 ps. The scan chain heads take their worst
# loss. The rest of the step is left to the threshold swaps after routing.
# The delay cells HB1xp67 to HB4xp67 are kept out of the rest of the flow with every xp cell, but a
# hold miss takes fewer of them than of BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_hold_by_kind {scan_port 35 sram 15 data 9 port 9 scan_input 8} -max_buffer_percent 30
set_dont_use $dont_use_cells
puts "cts: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] hold buffers"
hold_kinds "cts: after hold repair" 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
# Up to 60 um, as in placement: buffers put in by script may stand over a macro
detailed_placement -max_displacement {60 60}
check_placement -verbose

write_db $build/cts.odb
