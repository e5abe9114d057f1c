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
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 60 -skip_last_gasp
global_connect

# The legalizer looks about 27 um each way by default. With the side gaps blocked, an inverter that
# global placement left over A1 had no site that near (DPL-0036, place-7), so it may look 60 um.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_verilog $build/place.v
