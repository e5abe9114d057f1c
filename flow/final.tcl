# Filler, supplies and the final database and DEF
source flow/setup.tcl
read_db $build/fix/route.odb
source flow/rc.tcl

# The selector loop's ECO square was hard while the base was placed. Soft, it takes filler like the
# register file's square, and the ECO finds both alike.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] == 8 * $dbu && [$box getDY] == 8 * $dbu} { $blockage setSoft }
}

# Filler in every row. The one-site filler closes every gap, so no row is left open. The legalizer
# wants fillers of each threshold flavour in the design, SLVT and RVT too (DPL-0050, final-1).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

set open_sites 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr open_sites }
}
if {$open_sites} { error "final: $open_sites instances are not placed" }

# The database and DEF are written before any extraction, which would drop the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
