# Routing of a set of nets on a routed database, with every other net held as fixed metal
#
# Left to itself, the detailed router reworks every net of the block (pause-1: 23 GB, 318 markers at
# 40% of its first pass). Every other signal net is held instead: its wires, and its vias (as the
# boxes of their layers) and the router's patches as the DEF gives them, are copied into special
# wires, which both routers take as fixed metal, and the net
# stays special until routing ends. The router deletes the wires of every net it reads, so each held
# net's own wire is detached meanwhile (pause-4 lost them all). A held net with metal on M1 to M3 over
# a given box (a new cell) is routed again instead. The router takes no corner spacing against
# special wires (pause-11 left it with 4 markers and sign-off with 170), so flow/eco_check.tcl
# checks the result with every net regular.
proc route_changed_nets {nets boxes margin_um patch_file router_report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {int($margin_um * [$block getDbUnitsPerMicron])}]

  # Vias and patches, from the DEF of the same database
  set extras {}
  set file [open $patch_file]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line name kind a b c d e
    if {$kind eq "rect"} {
      dict lappend extras $name [list [$tech findLayer $a] $b $c $d $e]
      continue
    }
    set via [$tech findVia $a]
    if {$via eq "NULL"} { set via [$block findVia $a] }
    if {$via eq "NULL"} { error "eco_route: no via $a" }
    foreach box [$via getBoxes] {
      dict lappend extras $name [list [$box getTechLayer] [expr {$b + [$box xMin]}] [expr {$c + [$box yMin]}] \
        [expr {$b + [$box xMax]}] [expr {$c + [$box yMax]}]]
    }
  }
  close $file
  set near {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend near [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }

  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  set held {}
  set released 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    $net clearGuides
    set wire [$net getWire]
    set shapes {}
    set covers 0
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          set rect [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend shapes $rect
          if {!$covers} { set covers [near_box $near {*}$rect] }
        }
      }
      if {[dict exists $extras [$net getName]]} {
        foreach rect [dict get $extras [$net getName]] {
          lappend shapes $rect
          if {!$covers} { set covers [near_box $near {*}$rect] }
        }
      }
    }
    if {$covers} {
      odb::dbWire_destroy $wire
      dict set routed [$net getName] 1
      incr released
      continue
    }
    set swire ""
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes { odb::dbSBox_create $swire {*}$shape NONE }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $swire $wire]
  }
  puts "eco_route: [llength $held] nets held, [dict size $routed] nets to route, $released of them over or near the given boxes"

  # The base's access points go, since the router's write-back of new ones crashed on them once
  # instances had been removed (pause-3).
  foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }

  global_route -verbose
  detailed_route \
    -output_drc $router_report \
    -drc_report_iter_step 5 \
    -droute_end_iter 16 \
    -or_seed 1 \
    -verbose 1

  foreach entry $held {
    lassign $entry net swire wire
    if {$swire ne ""} {
      odb::dbSWire_destroy $swire
      $wire attach $net
    }
    $net clearSpecial
  }

  set open_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr open_nets }
  }
  if {$open_nets} { puts "eco_route: $open_nets nets with two or more pins have no wire" }
}

proc near_box {boxes layer x0 y0 x1 y1} {
  if {[lsearch {M1 V1 M2 V2 M3} [$layer getName]] < 0} { return 0 }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}
