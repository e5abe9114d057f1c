# Revision ID ties on a placed database: each bit's read gate beside its tie-high and its tie-low,
# fed by one of them, all three dont_touch
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "REVISION FAIL no database [expr {[info exists ::env(DB)] ? $::env(DB) : {}}]"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2.0 * $dbu}]
set failures 0
set value 0

proc fail {text} {
  puts "REVISION FAIL $text"
  incr ::failures
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "axi_regfile.revision_id.revision_bit\\\[$bit\\\]"
  set cells {}
  foreach part {read_gate tie_high tie_low} {
    set inst [$block findInst $prefix.$part]
    if {$inst eq "NULL"} {
      fail "bit $bit has no $part"
      continue
    }
    dict set cells $part $inst
    if {![$inst isDoNotTouch]} { fail "bit $bit: $part is not dont_touch" }
    if {![$inst isPlaced]} { fail "bit $bit: $part is not placed" }
  }
  if {[dict size $cells] != 3} continue
  set gate [dict get $cells read_gate]
  set net [[$gate findITerm A] getNet]
  set high [[[dict get $cells tie_high] findITerm H] getNet]
  set low [[[dict get $cells tie_low] findITerm L] getNet]
  if {$net eq "NULL"} {
    fail "bit $bit: the read gate's input A is open"
  } elseif {$high ne "NULL" && $net eq $high} {
    set value [expr {$value | (1 << $bit)}]
  } elseif {$net ne $low} {
    fail "bit $bit: the read gate reads [$net getName], not one of its ties"
  }
  lassign [centre $gate] gx gy
  foreach part {tie_high tie_low} {
    lassign [centre [dict get $cells $part]] x y
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance > $reach} {
      fail [format "bit %d: %s is %.2f um from the read gate, more than %.1f um" $bit $part [expr {$distance / $dbu}] [expr {$reach / $dbu}]]
    }
  }
}
puts [format "revision: reads 0x%02X from the ties" $value]
if {[info exists ::env(EXPECT)] && $value != $::env(EXPECT)} {
  fail [format "the ties give 0x%02X, not %s" $value $::env(EXPECT)]
}
if {$failures} { exit 1 }
puts "REVISION PASS $::env(DB): every bit's read gate beside its tie-high and tie-low, fed by one of them, all dont_touch"
