# Bad spares for the spare check: the first cluster with axi_clk flops loses both, so only one such cluster is left
read_db $::env(DB)
set block [ord::get_db_block]
set cluster ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare\.c\d\d)\.flop_axi_0$} [$inst getName] -> prefix]} {
    if {$cluster eq "" || $prefix < $cluster} { set cluster $prefix }
  }
}
if {$cluster eq ""} { error "spare_axi_flops_removed: no cluster has axi_clk flops" }

# The flops' D inputs sit on the cluster's dont_touch tie net, and ODB refuses to disconnect them
set low [$block findNet $cluster.low]
$low setDoNotTouch 0
foreach cell {flop_axi_0 flop_axi_1} {
  set flop [$block findInst $cluster.$cell]
  if {$flop eq "NULL"} { error "spare_axi_flops_removed: no $cluster.$cell" }
  odb::dbInst_destroy $flop
}
$low setDoNotTouch 1
puts "spare_axi_flops_removed: $cluster.flop_axi_0 and flop_axi_1 removed"
write_db $::env(BAD)
