# Scan chain procedures, for the stitch after global placement and the restitch after the trees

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

# Scan flops of each clock, as {x y inst} with the cell's center
proc scan_flops_by_clock {block} {
  set flops [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan: [$inst getName] is clocked from '$port', not from clk or axi_clk" }
    set box [$inst getBBox]
    dict lappend flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $flops
}

# Chain ends
# A chain's last flop drives scan_out in the functional mode too, so it must be known after reset.
# We end each chain on a control flop with a synchronous reset (the $_SDFF and $_SDFFE cells of
# synthesis, where reset wins over enable) on an ungated clock, and never on one that drives a port.
# Nor on a selector register: the wire to scan_out at the north edge would load the selector's loop
# (cts-21 ended chain 0 on selector.reserved).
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
  set name [$flop getName]
  return [expr {[regexp {\$_SDFFE?_} $name] && ![string match *selector.* $name] && [ungated $flop] && [ends_free $flop]}]
}

# The net a chain starts from: the scan_in port's own net, or the output of its port buffer
proc chain_head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Stitches each chain of a dict {chain {flop ...}} in order, ending it on a flop that reset_on_end
# accepts. Returns the nets that the scan inputs and scan_out ports left.
proc stitch_chains {block chains} {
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

  set left_nets {}
  dict for {chain members} $chains {
    set end [dict get $ends $chain]
    set members [concat [lsearch -all -inline -not -exact $members $end] [list $end]]

    set previous [chain_head_net $block $chain]
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { lappend left_nets [$scan_input getNet] }
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan_out is tied low before the first stitch, and has a port buffer after placement
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_output getNet]
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer ne ""} {
      set input [$port_buffer findITerm A]
      lappend left_nets [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      lappend left_nets $out_net
      $scan_output disconnect
      $scan_output connect $previous
    }
    dict set chains $chain $members
    puts "scan: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
  }
  set ::scan_chain_members $chains
  return [lsort -unique $left_nets]
}

# Drivers left without loads go: tie cells, and the buffers that repair put on the old links.
# Nets are handled by name, since one can be destroyed while it still stands in the list.
proc sweep_unloaded {block nets} {
  set names [lsort -unique [lmap net $nets { $net getName }]]
  set removed 0
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
      }
      if {$loads > 0} continue
      if {$driver eq ""} { odb::dbNet_destroy $net; continue }
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } elseif {[string match scan_* $name]} {
        # a QN net made only for an old link
        $driver disconnect
        odb::dbNet_destroy $net
      }
    }
    set names [lsort -unique $next]
  }
  return $removed
}
