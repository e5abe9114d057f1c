# Scan chains, stitched by location after global placement
source flow/scan_chains.tcl
set block [ord::get_db_block]
set flops [scan_flops_by_clock $block]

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

sweep_unloaded $block [stitch_chains $block $chains]
