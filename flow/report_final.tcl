# Figures of the routed design on extracted wires, and a picture
source flow/setup.tcl
read_db $build/final.odb
source flow/rc.tcl
source flow/rvt_views.tcl
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
set stem $build/reports/final
file mkdir [file dirname $stem]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Extraction
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# The SDC is read again so that the port budgets take the extracted clock arrival
read_sdc constraints/gemv_engine_func.sdc

proc worst_slack {side corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "report: no $side path at $corner $args" }
  return [format %.1f $worst]
}

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $stem.paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt
set wns [worst_slack max slow]
set hold_slow [worst_slack min slow]
set hold_fast [worst_slack min fast]
tee -variable text -quiet {report_tns -max -digits 1}
if {![regexp {tns \S+ (\S+)} $text -> tns]} { error "report: no TNS in '$text'" }

# Selector loop
set selector_flops {}
foreach cell [all_registers -cells] {
  if {[string match *selector.* [get_full_name $cell]]} { lappend selector_flops $cell }
}
if {![llength $selector_flops]} { error "report: no selector registers found" }
report_checks -path_delay max -corner slow -from $selector_flops -to $selector_flops \
  -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.selector.txt
set selector_slack [worst_slack max slow -from $selector_flops -to $selector_flops]

# Clock trees at each corner: register arrivals, and the slew at every pin of the tree
set tree [open $stem.clocks.txt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk axi_clk} {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $tree [format "%-8s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    dict set tree_figures $clock $corner [list $mean [expr {$high - $low}]]
  }
}
# The timer gives a pin's slew as the worst over the loaded corners, which is SS here
set worst_slew 0.0
set worst_slew_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "report: no timing pin for $name" }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin $name }
  }
}
puts $tree [format "clock slew max %.1f ps at %s" $worst_slew $worst_slew_pin]
close $tree

# Cells, SLVT share and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# Picture of the routed design, without the supply nets
save_image -resolution 0.32 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $stem.png

set summary [open $stem.summary.txt w]
puts $summary [format "setup WNS (SS, ps)        %s" $wns]
puts $summary [format "setup TNS (ps)            %s" $tns]
puts $summary [format "hold WNS (SS, ps)         %s" $hold_slow]
puts $summary [format "hold WNS (FF, ps)         %s" $hold_fast]
puts $summary [format "selector loop slack (ps)  %s" $selector_slack]
foreach clock {clk axi_clk} {
  lassign [dict get $tree_figures $clock slow] mean spread
  puts $summary [format "%-8s insertion (SS, ps) %.1f, spread %.1f" $clock $mean $spread]
}
puts $summary [format "clock slew max (SS, ps)   %.1f" $worst_slew]
puts $summary [format "cells                     %d" $cells]
puts $summary [format "SLVT cells                %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area (um2)           %.1f" $cell_area]
puts $summary [format "utilization (%%)           %.1f" $utilization]
close $summary
puts [read [open $stem.summary.txt]]
