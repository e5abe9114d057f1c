# Detailed routing of signals and clocks on M2 to M7
source flow/setup.tcl
read_db $build/global_route.odb
source flow/rc.tcl
if {![grt::have_routes]} { error "detail_route: global_route.odb holds no global routes" }
set stem $build/reports/detail_route
file mkdir [file dirname $stem]

# The routing layers come from rc.tcl (signals M2 to M7, clocks M4 to M7)
detailed_route \
  -output_drc $stem.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -or_seed 1 \
  -verbose 1

# The kit's technology LEF has no antenna rules, so this check has nothing to find. It runs to
# show that in the log.
check_antennas -verbose

write_db $build/route.odb
