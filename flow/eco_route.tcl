# Wires of the ECO's nets, taken off ahead of routing
#
# Every net whose pins changed loses its wire, and so does every other signal net with metal on M1
# to M3 over one of the given boxes (the new cells), since that metal would sit on their pins.
proc release_nets {nets boxes} {
  set block [ord::get_db_block]
  set released {}
  foreach net $nets {
    dict set released [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set over 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $released [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set covers 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {!$covers && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        if {[near_box $boxes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set covers 1
          break
        }
      }
    }
    if {$covers} {
      odb::dbWire_destroy $wire
      dict set released [$net getName] 1
      incr over
    }
  }
  puts "eco_route: [dict size $released] nets released, $over of them for metal over a new cell"
  return [dict keys $released]
}

proc near_box {boxes layer x0 y0 x1 y1} {
  if {[lsearch {M1 V1 M2 V2 M3} [$layer getName]] < 0} { return 0 }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}
