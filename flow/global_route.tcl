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
repair_timing -hold -hold_margin 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

write_db $build/global_route.odb

# Stage figures
proc worst_slack_at {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "global_route: no $side path at $corner" }
  return $worst
}
puts [format "global_route: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]
puts [format "global_route: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Worst path out of the activation SRAMs' read data
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $read_pins -fields {cap} -digits 1

# Clock slew, worst corner, over every clock input pin
set block [ord::get_db_block]
set worst_slew 0
set worst_pin ""
set slow_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} { error "global_route: no timing pin for [$iterm getName]" }
    set slew [get_property $pin slew_max]
    if {$slew > 60} { incr slow_pins }
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [$iterm getName] }
  }
}
puts [format "global_route: worst clock slew %.1f ps at %s, %d clock pins over 60 ps" $worst_slew $worst_pin $slow_pins]
foreach port {clk axi_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    puts [format "global_route: %s port drives %s, slew %.1f ps" $port [$iterm getName] \
      [get_property [sta::find_pin [$iterm getName]] slew_max]]
  }
}
