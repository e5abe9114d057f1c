# Bad database for the clock tree check: six BUFx2 in series at the root of the axi_clk tree
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
set root [$port getNet]
lassign [$port getFirstPinLocation] - x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Each new buffer takes over every load of the port net, so the chain grows at the root
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_axi_clk_buffer_$index]
  $buffer setLocation $x [expr {$y - (4 + $index) * 270}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block late_axi_clk_net_$index]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
}
puts "late_axi_tree: 6 buffers added at the root of axi_clk"
write_db $::env(BAD)
