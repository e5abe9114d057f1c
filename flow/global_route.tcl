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
repair_timing -hold -hold_margin 5
puts "global_route: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] hold buffers"

# Hold from the input ports
# On extracted wires, paths from input ports to registers behind a clock slew buffer came out up
# to 24 ps worse than these estimates (route-2: scan_in[1] to act_write_data[23] at -20.3 ps at
# FF, +4.8 ps here). Each such endpoint under 25 ps at FF gets a BUFx2 in front of it, up to
# three in a row.
set port_hold_buffers 0
set port_hold_skipped {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set candidates {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast -slack_max 25 \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} { lappend candidates $pin }
  }
  # A buffer costs about 20 ps of setup at SS. r_ready took one on its way to a clock gate enable
  # and missed setup by 19.2 ps (signoff-2), so an endpoint with less than 60 ps is left to the ECO.
  # Paths found earlier are freed by the next search, so the endpoints are listed first.
  set endpoints {}
  foreach pin $candidates {
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < 60} {
      dict set port_hold_skipped [get_full_name $pin] 1
      continue
    }
    lappend endpoints $pin
  }
  if {![llength $endpoints]} break
  global_route -start_incremental
  foreach pin $endpoints {
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_hold_buffer
    incr port_hold_buffers
  }
  detailed_placement -max_displacement {60 60}
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}
puts "global_route: $port_hold_buffers hold buffers on paths from input ports, [dict size $port_hold_skipped] endpoints left for their setup"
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
