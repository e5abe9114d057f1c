# Detailed routing of the pause ECO over the whole block, from the database of flow/eco_pause.tcl
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/place.odb
source flow/rc.tcl
set block [ord::get_db_block]
set stem $build/reports/eco_detail
file mkdir [file dirname $stem]
if {![grt::have_routes]} { error "eco_detail: place.odb holds no global routes" }

# The base's access points go, since the router's write-back of new ones crashed on them once
# instances had been removed (pause-3)
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}

detailed_route \
  -output_drc $stem.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -or_seed 1 \
  -verbose 1

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { incr open_nets }
}
puts "eco_detail: [drt::detailed_route_num_drvs] router markers, $open_nets nets of two or more pins without a wire"

write_db $build/route.odb
write_def $build/route.def
