# Electrical repair and legalization after global placement
source flow/setup.tcl
read_db $build/global_place.odb
source flow/rc.tcl

set ::scan_free 1
read_sdc constraints/gemv_engine_func.sdc
set_dont_use $dont_use_cells

# Electrical repair, then setup repair with LVT cells alone
# Setup repair aims 60 ps above zero, the margin that the selector loop must keep for the pause ECO.
# A buffer at every port that switches, as sign-off's electrical check wants (route-2: 72 ports met
# logic directly). The clock ports get theirs with the trees.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# scan_en and test_mode reach every scan flop and clock gate. Left to repair_design, scan_en's net
# became a chain of 64 buffers (place-8), so both get a three-level tree of their own first.
source flow/fanout_tree.tcl
fanout_tree scan_en
fanout_tree test_mode
global_connect

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 60 -skip_last_gasp
global_connect

# The legalizer looks about 27 um each way by default. With the side gaps blocked, an inverter that
# global placement left over A1 had no site that near (DPL-0036, place-7), so it may look 60 um.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Scan port arrivals at SS, which no mode times: shift holds both ports by case analysis
foreach port {scan_en test_mode} {
  report_checks -unconstrained -from [get_ports $port] -path_delay max -corner slow -format end -digits 1
}

write_db $build/place.odb
write_verilog $build/place.v
