# Scan chains again, by clock leaf, once the trees are built
# Stitched by location before the trees exist, neighbours on a chain sit on different leaves, and
# most hold misses at FF were on scan inputs (cts-19: 1,616 of 2,412 endpoints under 5 ps at FF). Each
# chain now walks whole leaves, so most links join two flops on one leaf buffer or clock gate.
source flow/scan_chains.tcl
set block [ord::get_db_block]

proc leaf_of {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# The flop whose output reaches a scan input, through the buffers that repair put on the link
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Links between flops: total length from output pin to scan input, and links that change leaf
proc link_figures {block label} {
  set length 0.0
  set links 0
  set crossing 0
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source $inst]
    if {$source eq ""} continue
    lassign [[$source findITerm QN] getAvgXY] - sx sy
    lassign [[$inst findITerm SI] getAvgXY] - x y
    set length [expr {$length + (abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
    incr links
    if {[leaf_of $source] ne [leaf_of $inst]} { incr crossing }
  }
  puts [format "scan: %s, %d links between flops, %.0f um from output to scan input, %d of them change leaf" \
    $label $links $length $crossing]
}

link_figures $block "chains by location"

# Leaves of each clock, with their flops
set leaves [dict create clk {} axi_clk {}]
dict for {port entries} [scan_flops_by_clock $block] {
  set by_leaf [dict create]
  foreach entry $entries {
    dict lappend by_leaf [leaf_of [lindex $entry 2]] $entry
  }
  set list {}
  dict for {leaf members} $by_leaf {
    set sx 0.0; set sy 0.0
    foreach entry $members { set sx [expr {$sx + [lindex $entry 0]}]; set sy [expr {$sy + [lindex $entry 1]}] }
    lappend list [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  dict set leaves $port $list
}

# Flops of one leaf in nearest-neighbour order, from a point
proc walk_leaf {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [lindex $members $i] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} { set best $i; set best_distance $distance }
    }
    lassign [lindex $members $best] x y inst
    lappend order $inst
    set members [lreplace $members $best $best]
  }
  return [list $order $x $y]
}

# Strips of whole leaves, as many flops in each as the leaves allow. Each chain runs south down the
# west half of its strip and back north up the east half, as before the trees.
set chains {}
foreach {port first count} {clk 0 6 axi_clk 6 2} {
  set by_x [lsort -real -index 0 [dict get $leaves $port]]
  set total 0
  foreach leaf $by_x { incr total [llength [lindex $leaf 2]] }
  set strips {}
  set strip {}
  set taken 0
  set chain 0
  foreach leaf $by_x {
    set size [llength [lindex $leaf 2]]
    if {[llength $strip] && $chain < $count - 1 && $taken + $size / 2.0 > ($chain + 1) * $total / double($count)} {
      lappend strips $strip
      set strip {}
      incr chain
    }
    lappend strip $leaf
    incr taken $size
  }
  lappend strips $strip
  if {[llength $strips] != $count} { error "scan: $port leaves fill [llength $strips] strips, not $count" }

  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lindex $strips $chain]
    set strip_size 0
    foreach leaf $strip { incr strip_size [llength [lindex $leaf 2]] }
    set west {}
    set east {}
    set taken 0
    foreach leaf $strip {
      if {$taken < $strip_size / 2} { lappend west $leaf } else { lappend east $leaf }
      incr taken [llength [lindex $leaf 2]]
    }
    set route [concat [lsort -real -decreasing -index 1 $west] [lsort -real -index 1 $east]]

    set index [expr {$first + $chain}]
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] - x y
    set members {}
    foreach leaf $route {
      lassign [walk_leaf [lindex $leaf 2] $x $y] order x y
      lappend members {*}$order
    }
    dict set chains $index $members
  }
}

set removed [sweep_unloaded $block [stitch_chains $block $chains]]
puts "scan: $removed buffers and ties of the old links removed"
link_figures $block "chains by leaf"
