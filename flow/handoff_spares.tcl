# Spare-cell map of a level, from its final database: each spare's cell and place, its use, and
# for a flop its clock leaf and its link in the scan chains
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain links: from each scan_in port through buffers and inverters to the next scan input
proc next_flops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

set link {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set position 0
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set flops [next_flops $net]
    if {[llength $flops] != 1} break
    set flop [lindex $flops 0]
    incr position
    if {[dict exists $link [$flop getName]]} { error "spares: [$flop getName] is on two chains" }
    dict set link [$flop getName] [list $chain $position]
    set net [[$flop findITerm QN] getNet]
  }
}
if {![dict size $link]} { error "spares: no scan chain found" }

set out [open $::env(OUT) w]
puts $out "# Spare cells of [$block getName]: instance, cell, x and y of the origin in um, use, clock leaf net, scan chain and link"
set count 0
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^spare\.(c\d+)\.} $name -> cluster]} continue
  set tie [$block findNet spare.$cluster.low]
  set state free
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie} { set state used }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]] \
        && ![string match TIE* [[$inst getMaster] getName]]} { set state used }
  }
  lassign [$inst getLocation] x y
  set clock -
  set chain -
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $link $name]} { error "spares: $name is on no scan chain" }
    lassign [dict get $link $name] number position
    set chain "$number:$position"
  }
  if {[string match TIE* [[$inst getMaster] getName]]} { set state tie }
  puts $out [format "%s %s %.3f %.3f %s %s %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $state $clock $chain]
  incr count
  if {$state eq "used"} { incr used }
}
close $out
if {!$count} { error "spares: the database has no spare cells" }
puts "spares: $count spare cells, $used used"
