# Spare cells of a gemv_engine database: spread over the rows, mix, ties, and the flops' clocks and chains
set reach_um 25.0
set cluster_um 10.0

# Cluster contents by instance name, with the kit cell each must be in any Vt
set cluster_cells {
  tie_high TIEHIx1 tie_low TIELOx1 inv_0 INVx1 inv_1 INVx1 nand2_0 NAND2x1 nand2_1 NAND2x1
  nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 ao21_0 AO21x1 xnor2_0 XNOR2x2
  buf_0 BUFx8 delay_0 HB4xp67 flop_clk_0 SDFHx1 flop_clk_1 SDFHx1
}
set regfile_cells {flop_axi_0 SDFHx1 flop_axi_1 SDFHx1}

set path [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
if {$path eq "" || ![file exists $path]} {
  puts "SPARES FAIL no database '$path'"
  exit 1
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SPARES FAIL $path holds no block"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }
proc half_um {value} { return [format %.2f [expr {$value / 2.0 / $::dbu}]] }
proc base_cell {master} {
  if {[regexp {^(.+)_ASAP7_75t_[A-Z]+$} [$master getName] -> base]} { return $base }
  return [$master getName]
}

# Spares by cluster, and the placed cells they are counted against
set clusters [dict create]
set placed 0
set spare_count 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {[$inst isPlaced]} { incr placed }
  set name [$inst getName]
  if {![string match spare.* $name]} continue
  if {![regexp {^spare\.c(\d\d)\.([a-z0-9_]+)$} $name -> index cell]} {
    fail "$name is named as a spare but not as spare.cNN.cell"
    continue
  }
  if {![$inst isPlaced]} { fail "$name is not placed" }
  dict set clusters $index $cell $inst
  incr spare_count
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$spare_count == 0} {
  puts "SPARES FAIL $path has no spare cells (no instance named spare.cNN.cell)"
  exit 1
}

# Register file region, written by the spare insertion
set region {}
set property [odb::dbStringProperty_find $block spare_regfile_region]
if {$property eq "NULL"} {
  fail "the block has no spare_regfile_region property"
} elseif {[scan [$property getValue] "%d %d %d %d %s" x1 y1 x2 y2 rest] != 4 || $x1 >= $x2 || $y1 >= $y2} {
  fail "spare_regfile_region is '[$property getValue]', not four numbers x1 y1 x2 y2"
} else {
  set region [list $x1 $y1 $x2 $y2]
}

# Nets around a pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Port behind an input pin through buffers and inverters, as {port inversions problem}
proc port_behind {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return [list "" $inversions "is open"] }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions ""] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" $inversions "has no driver on [$net getName]"] }
    set inst [$driver getInst]
    set cell [base_cell [$inst getMaster]]
    if {[string match ICG* $cell]} { return [list "" $inversions "passes the clock gate [$inst getName] ($cell)"] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} { return [list "" $inversions "is driven by [$inst getName] ($cell)"] }
    if {[regexp {^(INV|CKINV)} $cell]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions "passes more than 100 buffers"]
}

# Pins reached from a net through buffers and inverters: scan inputs, scan_out ports and other loads
proc reached_from {net} {
  set reached [dict create si {} out {} other 0]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        dict lappend reached out [$bterm getName]
      } else {
        dict incr reached other
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict lappend reached si $inst
      } elseif {[regexp {^(BUF|HB|INV)} [base_cell [$inst getMaster]]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        dict incr reached other
      }
    }
  }
  return $reached
}

# Scan chains from each scan_in port, link by link from QN to SI
set chain_of [dict create]
set chain_problem [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "stops after $length flops on an open QN"
      break
    }
    set next [reached_from $net]
    set ends [concat [dict get $next si] [dict get $next out]]
    if {[llength $ends] != 1} {
      set problem "splits or stops after $length flops ([llength $ends] successors)"
      break
    }
    if {[llength [dict get $next out]]} {
      set port [lindex $ends 0]
      if {$port ne "scan_out\[$chain\]"} { set problem "ends at $port" }
      break
    }
    set flop [lindex $ends 0]
    if {[dict exists $chain_of $flop]} {
      set problem "meets [$flop getName] a second time"
      break
    }
    dict set chain_of $flop $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_problem $chain $problem
}
if {$chain_count == 0} { fail "the block has no scan_in ports" }

# Clusters: mix, extent, ties, free and used cells
set usage [dict create]
set whole_boxes {}
set regfile_clusters 0
set regfile_axi_clusters 0
dict for {index cells} $clusters {
  set prefix [format spare.c%s $index]

  set lefts {}
  set bottoms {}
  set rights {}
  set tops {}
  foreach {cell inst} $cells {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend bottoms [$box yMin]
    lappend rights [$box xMax]
    lappend tops [$box yMax]
  }
  set left [tcl::mathfunc::min {*}$lefts]
  set bottom [tcl::mathfunc::min {*}$bottoms]
  set right [tcl::mathfunc::max {*}$rights]
  set top [tcl::mathfunc::max {*}$tops]
  set whole 1
  if {$right - $left > $cluster_um * $dbu || $top - $bottom > $cluster_um * $dbu} {
    fail "$prefix spans [um [expr {$right - $left}]] x [um [expr {$top - $bottom}]] um, its cells must stand within $cluster_um um on each side"
    set whole 0
  }

  set wanted $cluster_cells
  set in_region 0
  if {[llength $region]} {
    lassign $region x1 y1 x2 y2
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    set in_region [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
  }
  # Two clusters in the register file region carry the axi_clk flops. Legalization can move a
  # third one's center into the region, and that one need not.
  if {$in_region} {
    incr regfile_clusters
    set axi_flops 0
    foreach {cell kind} $regfile_cells {
      if {[dict exists $cells $cell] && [base_cell [[dict get $cells $cell] getMaster]] eq $kind} { incr axi_flops }
    }
    if {$axi_flops == [llength $regfile_cells] / 2} {
      incr regfile_axi_clusters
    } elseif {$axi_flops > 0} {
      fail "$prefix holds $axi_flops of flop_axi_0 and flop_axi_1 (SDFHx1), not both"
    }
  }
  foreach {cell kind} $wanted {
    if {![dict exists $cells $cell]} {
      fail "$prefix lacks $cell ($kind)[expr {$in_region ? ", it stands in the register file region" : ""}]"
      set whole 0
    } elseif {[base_cell [[dict get $cells $cell] getMaster]] ne $kind} {
      fail "$prefix.$cell is [[[dict get $cells $cell] getMaster] getName], not $kind in any Vt"
      set whole 0
    }
  }
  foreach {cell inst} $cells {
    if {![$inst isPlaced]} { set whole 0 }
  }
  if {$whole} { lappend whole_boxes $prefix [list $left $bottom $right $top] }

  # Tie nets of the cluster
  set ties {}
  foreach cell {tie_low tie_high} {
    if {![dict exists $cells $cell]} continue
    foreach iterm [[dict get $cells $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set ties $cell [$iterm getNet] }
    }
  }
  set low [expr {[dict exists $ties tie_low] ? [dict get $ties tie_low] : ""}]

  foreach {cell inst} $cells {
    set name [$inst getName]
    set kind [base_cell [$inst getMaster]]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { dict set inputs [[$iterm getMTerm] getName] [$iterm getNet] }
      if {[$iterm isOutputSignal]} { dict set outputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    if {[string match SDFH* $kind]} {
      # Flops, used or free: a clock through buffers, scan enable, a link of a whole chain
      if {[$inst isDoNotTouch]} { fail "spare flop $name is dont_touch" }
      set clocks [expr {[string match flop_axi* $cell] ? "axi_clk" : [string match flop_clk* $cell] ? "clk" : "clk axi_clk"}]
      lassign [port_behind [$inst findITerm CLK]] port inversions problem
      if {$problem ne ""} {
        fail "spare flop $name CLK $problem"
      } elseif {$port ni $clocks} {
        fail "spare flop $name is clocked from $port, not [join $clocks { or }]"
      }
      lassign [port_behind [$inst findITerm SE]] port inversions problem
      if {$problem ne ""} {
        fail "spare flop $name SE $problem"
      } elseif {$port ne "scan_en" || $inversions % 2} {
        fail "spare flop $name SE comes from $port through $inversions inverters, not from scan_en through buffers"
      }
      set scan_input [dict get $inputs SI]
      if {$scan_input eq "NULL" || [driver_of $scan_input] eq "NULL" && ![llength [$scan_input getBTerms]]} {
        fail "spare flop $name has an undriven SI"
      } elseif {![dict exists $chain_of $inst]} {
        fail "spare flop $name is on no scan chain from a scan_in port"
      } elseif {[dict get $chain_problem [dict get $chain_of $inst]] ne ""} {
        set chain [dict get $chain_of $inst]
        fail "spare flop $name is on chain $chain, which [dict get $chain_problem $chain] instead of ending at scan_out\[$chain\]"
      }
      set output [dict get $outputs QN]
      set used [expr {$output ne "NULL" && [dict get [reached_from $output] other] > 0}]
      set data [dict get $inputs D]
      if {!$used && ($data eq "NULL" || $data ne $low)} {
        fail "free spare flop $name has D on [expr {$data eq "NULL" ? "nothing" : [$data getName]}], not on $prefix tie_low"
      } elseif {$used && $data eq "NULL"} {
        fail "used spare flop $name has D open"
      }
    } elseif {[string match TIE* $kind]} {
      # Ties are free while they drive their own cluster alone
      set used 0
      dict for {pin net} $outputs {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set used 1 }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![string match $prefix.* [[$iterm getInst] getName]]} { set used 1 }
        }
      }
      if {!$used && ![$inst isDoNotTouch]} { fail "free spare $name is not dont_touch" }
    } else {
      # Gates are free while their output is open
      set used 0
      dict for {pin net} $outputs {
        if {$net ne "NULL" && [load_count $net] > 0} { set used 1 }
      }
      dict for {pin net} $inputs {
        if {$net eq "NULL"} {
          fail "[expr {$used ? "used" : "free"}] spare $name has input $pin open"
        } elseif {!$used && $net ni [dict values $ties]} {
          fail "free spare $name has input $pin on [$net getName], not on a tie of $prefix"
        }
      }
      if {!$used && ![$inst isDoNotTouch]} { fail "free spare $name is not dont_touch" }
    }
    dict update usage [[$inst getMaster] getName] counts {
      if {![info exists counts]} { set counts {0 0} }
      lset counts $used [expr {[lindex $counts $used] + 1}]
    }
  }
}
if {[llength $region] && $regfile_clusters == 0} { fail "no cluster has its center in the register file region" }
if {[llength $region] && $regfile_axi_clusters < 2} {
  fail "$regfile_axi_clusters clusters in the register file region hold flop_axi_0 and flop_axi_1 (SDFHx1), at least 2 must"
}

# Row sites against whole clusters. Coordinates are doubled, so that site centers are integers.
# Each row is first covered by the reach of its clusters, doubled until the whole row is, so the
# nearest cluster of every site is among those that reach it. The farthest site then stands where
# two clusters' distances cross, or at a row end, and only those sites are measured.
proc piece {x box} {
  lassign $box left right dy2
  if {$x < $left} { return [list 1 [expr {-2 * $left}] [expr {$left * $left + $dy2}]] }
  if {$x > $right} { return [list 1 [expr {-2 * $right}] [expr {$right * $right + $dy2}]] }
  return [list 0 0 $dy2]
}
proc distance2 {x box} {
  lassign $box left right dy2
  set dx [expr {$x < $left ? $left - $x : $x > $right ? $x - $right : 0}]
  return [expr {$dx * $dx + $dy2}]
}
proc crossings {a b from to} {
  set points [list $from $to]
  foreach point [list [lindex $a 0] [lindex $a 1] [lindex $b 0] [lindex $b 1]] {
    if {$point > $from && $point < $to} { lappend points $point }
  }
  set points [lsort -real -unique $points]
  set found {}
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    set middle [expr {($p + $q) / 2.0}]
    lassign [piece $middle $a] a2 a1 a0
    lassign [piece $middle $b] b2 b1 b0
    set c2 [expr {$a2 - $b2}]
    set c1 [expr {$a1 - $b1}]
    set c0 [expr {$a0 - $b0}]
    set roots {}
    if {$c2 != 0} {
      set discriminant [expr {double($c1) * $c1 - 4.0 * $c2 * $c0}]
      if {$discriminant >= 0} {
        set root [expr {sqrt($discriminant)}]
        lappend roots [expr {(-$c1 - $root) / (2.0 * $c2)}] [expr {(-$c1 + $root) / (2.0 * $c2)}]
      }
    } elseif {$c1 != 0} {
      lappend roots [expr {-double($c0) / $c1}]
    } elseif {$c0 == 0} {
      lappend roots $p $q
    }
    foreach root $roots {
      if {$root >= $p - 1 && $root <= $q + 1} { lappend found $root }
    }
  }
  return $found
}

set reach [expr {2 * $reach_um * $dbu}]
set reach2 [expr {round($reach) ** 2}]
set worst2 -1
set far_rows {}
set row_count 0
set site_count 0
foreach row [$block getRows] {
  incr row_count
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set count [$row getSiteCount]
  incr site_count $count
  set pitch [expr {2 * [$row getSpacing]}]
  if {[$row getDirection] ne "HORIZONTAL"} {
    fail "row [$row getName] is not horizontal"
    continue
  }
  set first [expr {2 * $origin_x + [$site getWidth]}]
  set last [expr {$first + ($count - 1) * $pitch}]
  set y [expr {2 * $origin_y + [$site getHeight]}]
  if {![llength $whole_boxes]} continue

  set offsets {}
  foreach {prefix box} $whole_boxes {
    lassign $box left bottom right top
    set dy [expr {max(0, 2 * $bottom - $y, $y - 2 * $top)}]
    lappend offsets [list [expr {2 * $left}] [expr {2 * $right}] $dy $prefix]
  }
  set bound $reach
  while 1 {
    set spans {}
    foreach offset $offsets {
      lassign $offset left right dy
      if {$dy > $bound} continue
      set half [expr {sqrt($bound * $bound - double($dy) * $dy)}]
      lappend spans [list [expr {$left - $half}] [expr {$right + $half}]]
    }
    set reached $first
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if {$from > $reached} break
      set reached [expr {max($reached, $to)}]
    }
    if {$reached >= $last} break
    set bound [expr {2 * $bound}]
  }

  # Clusters that can be nearest, with the stretch of row where they can be, a site wider
  set bound [expr {$bound + 2 * $dbu}]
  set near {}
  foreach offset $offsets {
    lassign $offset left right dy prefix
    if {$dy > $bound} continue
    set half [expr {sqrt($bound * $bound - double($dy) * $dy) + 2 * $pitch}]
    lappend near [list $left $right [expr {$dy * $dy}] $prefix [expr {$left - $half}] [expr {$right + $half}]]
  }
  set indices [dict create 0 1 [expr {$count - 1}] 1]
  foreach a $near {
    foreach b $near {
      if {[lindex $a 3] >= [lindex $b 3]} continue
      set from [expr {max([lindex $a 4], [lindex $b 4], $first)}]
      set to [expr {min([lindex $a 5], [lindex $b 5], $last)}]
      if {$from > $to} continue
      foreach root [crossings $a $b $from $to] {
        set index [expr {int(floor(($root - $first) / $pitch))}]
        for {set i [expr {$index - 1}]} {$i <= $index + 2} {incr i} {
          if {$i >= 0 && $i < $count} { dict set indices $i 1 }
        }
      }
    }
  }
  set row_worst2 -1
  foreach index [dict keys $indices] {
    set x [expr {$first + $index * $pitch}]
    set nearest2 ""
    foreach box $near {
      set d2 [distance2 $x $box]
      if {$nearest2 eq "" || $d2 < $nearest2} {
        set nearest2 $d2
        set nearest [lindex $box 3]
      }
    }
    if {$nearest2 > $row_worst2} {
      set row_worst2 $nearest2
      set row_place [list $x $y $nearest]
    }
  }
  if {$row_worst2 > $reach2} { lappend far_rows [list $row_worst2 [$row getName] {*}$row_place] }
  if {$row_worst2 > $worst2} {
    set worst2 $row_worst2
    set worst_place [list [$row getName] {*}$row_place]
  }
}
if {$row_count == 0} {
  fail "the block has no rows"
} elseif {![llength $whole_boxes]} {
  fail "no cluster is whole, so no row site is within $reach_um um of one"
} else {
  set shown 0
  foreach far [lsort -integer -decreasing -index 0 $far_rows] {
    lassign $far d2 name x y prefix
    if {[incr shown] > 10} {
      fail "[expr {[llength $far_rows] - 10}] more rows have sites farther than $reach_um um from every whole cluster"
      break
    }
    fail "row $name has a site at ([half_um $x], [half_um $y]) um that is [half_um [expr {sqrt($d2)}]] um from the nearest whole cluster ($prefix), the limit is $reach_um um"
  }
}

# Summary
puts [format "spares: %d clusters, %d cells, %.2f%% of %d placed cells (fill, taps and decaps not counted), %.1f um2" \
  [dict size $clusters] $spare_count [expr {100.0 * $spare_count / $placed}] $placed [expr {$spare_area / double($dbu * $dbu)}]]
set mix {}
foreach kind [lsort [dict keys $usage]] {
  lassign [dict get $usage $kind] free used
  lappend mix "$kind $used/$free"
}
puts "spares: used/free by master: [join $mix {, }]"
puts "spares: [llength [dict keys $whole_boxes]] of [dict size $clusters] clusters whole (full mix, within $cluster_um um, placed)"
if {[llength $region]} {
  lassign $region x1 y1 x2 y2
  puts "spares: register file region ([um $x1] [um $y1]) to ([um $x2] [um $y2]) um, clusters centered in it: $regfile_clusters, with the axi_clk flops: $regfile_axi_clusters"
}
puts "spares: $chain_count scan chains followed, [dict size $chain_of] flops on them"
if {$worst2 >= 0} {
  lassign $worst_place name x y prefix
  puts "spares: $site_count sites in $row_count rows; the farthest site is\
    [half_um [expr {sqrt($worst2)}]] um from $prefix, at ([half_um $x], [half_um $y]) um in row $name"
}

if {[llength $failures]} {
  foreach failure $failures { puts "SPARES FAIL $failure" }
  exit 1
}
puts "SPARES PASS $path: every row site within $reach_um um of a whole cluster, every cluster's mix, ties and flops as required"
