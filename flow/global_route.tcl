# Global routing, then repair against the routed wire estimates
source flow/setup.tcl
read_db $build/cts.odb
source flow/rc.tcl
set_wire_rc -clock -layer M5

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
set_dont_use $dont_use_cells
set stem $build/reports/global_route
file mkdir [file dirname $stem]

# Layer capacity
# M2 carries most pin access and the rails, so it keeps half its tracks for the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

global_route -congestion_iterations 30 -verbose -congestion_report_file $stem.congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $stem.paths_before.txt

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_last_gasp

# The selector loop keeps its 50 ps over the other paths, as at the tree stage
source flow/selector_margin.tcl
selector_margin_set 50
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 20 -skip_last_gasp
set_dont_use $dont_use_cells
selector_margin_clear

source flow/hold_kinds.tcl
hold_kinds "global_route: before hold repair" 5
set buffers_before [llength [get_cells -quiet hold*]]

# Margins by kind of endpoint, as at the tree stage but from this estimate's loss (holdstep-1). The
# chain heads' 37 ps covers the input wire that these estimates overstate (route-2: scan_in[1] to
# act_write_data[23], +4.8 ps here and -20.3 ps extracted), for which a BUFx2 went in front of every
# port endpoint under 25 ps before (835 buffers in grt-6).
# Scan links whose launch register has under 50 ps of setup slack through it are repaired to 20 ps,
# since the swap stage cannot slow that register later. On the layout of final-5 the scan inputs lost
# up to 12.9 ps from this estimate to extracted wires (P99 2.7 ps, holdstep-3), and one such link,
# steering.slot_valid[0] to a weight code register, came out at +2.0 ps at FF from +12.2 ps here.
hold_mark_scan_critical 25 50
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_hold_by_kind {scan_port 37 scan_critical 20 sram 16 data 9 port 11 scan_input 8}
set_dont_use $dont_use_cells
puts "global_route: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] hold buffers"
hold_kinds "global_route: after hold repair" 5

global_route -start_incremental
# Up to 60 um, as in placement: buffers put in by script may stand over a macro
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $stem.congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

write_db $build/global_route.odb

# Stage figures
# get_property read slack and slew 10^12 times too large in this session after the repairs
# (grt-2), so the figures come from the reports.
puts "global_route: worst setup slack at SS"
report_checks -path_delay max -corner slow -format slack_only -digits 1
puts "global_route: worst hold slack at SS"
report_checks -path_delay min -corner slow -format slack_only -digits 1
puts "global_route: worst hold slack at FF"
report_checks -path_delay min -corner fast -format slack_only -digits 1
puts [format "global_route: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Worst path out of the activation SRAMs' read data
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $read_pins -fields {cap} -digits 1

# Clock slew at TT is reported by flow/report_clock_slew.tcl in a session of its own.
