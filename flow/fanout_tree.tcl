# Buffer trees for the scan ports, whose loads cover the whole core

# One level: a buffer for each square bin of the net's loads, at the loads' centroid
proc fanout_level {net master bin_um prefix} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set key [expr {int($x / ($bin_um * $dbu))}],[expr {int($y / ($bin_um * $dbu))}]
    dict lappend bins $key $iterm
  }
  set count 0
  dict for {key iterms} $bins {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    incr count
  }
  return $count
}

# Buffers that timing-driven placement hung below a net go, and their loads join the net
proc collapse_buffers {net} {
  set block [ord::get_db_block]
  set removed 0
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $net
      }
      lappend pending $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# The port's input buffer drives the tree's top level
proc fanout_tree {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set input_buffer [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    error "fanout tree: $port does not drive an input buffer alone"
  }
  set net [[$input_buffer findITerm Y] getNet]
  set removed [collapse_buffers $net]
  set loads [llength [$net getITerms]]
  puts "fanout tree: $removed buffers taken off $port"
  if {$loads <= 64} {
    puts "fanout tree: $port has $loads pins, no tree"
    return
  }
  set leaves [fanout_level $net BUFx4_ASAP7_75t_L 6 ${port}_leaf]
  set branches [fanout_level $net BUFx8_ASAP7_75t_L 30 ${port}_branch]
  set trunks [fanout_level $net BUFx12f_ASAP7_75t_L 90 ${port}_trunk]
  puts "fanout tree: $port has [expr {$loads - 1}] loads, $leaves leaf, $branches branch and $trunks trunk buffers"
}
