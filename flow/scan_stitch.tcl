# Scan chains, stitched by location after global placement
set block [ord::get_db_block]

# The clock port behind a clock pin, through any clock gate or buffer
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flops by domain, with their centers
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $port]} { error "scan: [$inst getName] is clocked from '$port', not from clk or axi_clk" }
  set box [$inst getBBox]
  dict lappend flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Each domain is cut into upright strips, one a chain. A chain starts at the north edge, runs south
# down the west half of its strip and returns north up the east half, since both its ports are on the north.
set chains {}
foreach {port first count} {clk 0 6 axi_clk 6 2} {
  set members [lsort -integer -index 0 [dict get $flops $port]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $half end]]
    dict set chains [expr {$first + $chain}] [lmap entry [concat $down $up] {lindex $entry 2}]
  }
}

# Chain ends
# A chain's last flop drives scan_out in the functional mode too, so it must be known after reset.
# We end each chain on a control flop with a synchronous reset (the $_SDFF and $_SDFFE cells of
# synthesis, where reset wins over enable) on an ungated clock, and never on one that drives a port.
proc ends_free {flop} {
  set net [[$flop findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc ungated {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc reset_on_end {flop} {
  return [expr {[regexp {\$_SDFFE?_} [$flop getName]] && [ungated $flop] && [ends_free $flop]}]
}

set ends {}
dict for {chain members} $chains {
  if {![llength $members]} { error "scan: chain $chain has no flops" }
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && ![reset_on_end [lindex $members $last]]} { incr last -1 }
  if {$last >= 0} { dict set ends $chain [lindex $members $last] }
}

# Most axi_clk flops with a reset sit behind clock gates, so a strip can hold none. Such a chain
# takes the nearest one of its own clock from another chain.
dict for {chain members} $chains {
  if {[dict exists $ends $chain]} continue
  lassign [[lindex $members end] getLocation] x y
  set best ""
  dict for {other other_members} $chains {
    if {$other == $chain || ($other < 6) != ($chain < 6)} continue
    foreach flop $other_members {
      if {$flop in [dict values $ends] || ![reset_on_end $flop]} continue
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
        set best_chain $other
      }
    }
  }
  if {$best eq ""} { error "scan: no flop of its clock with a synchronous reset is left to end chain $chain" }
  dict set chains $best_chain [lsearch -all -inline -not -exact [dict get $chains $best_chain] $best]
  dict set chains $chain [concat $members [list $best]]
  dict set ends $chain $best
}

set dropped_ties {}
dict for {chain members} $chains {
  set end [dict get $ends $chain]
  set members [concat [lsearch -all -inline -not -exact $members $end] [list $end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  lappend dropped_ties $tie_net
  puts "scan: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
}

# The ports were tied low before stitching. Tie cells left without loads go.
foreach net [lsort -unique $dropped_ties] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}
