# Bad spares for the spare check: a spare flop clocked from the nearest clock gate instead of the free clock
read_db $::env(DB)
set block [ord::get_db_block]
set flop [$block findInst spare.c00.flop_clk_0]
lassign [$flop getLocation] x y
set best ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set gate $inst
    set net $gated
  }
}

set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $net
puts "spare_flop_gated: [$flop getName] clocked through [$gate getName]"
write_db $::env(BAD)
