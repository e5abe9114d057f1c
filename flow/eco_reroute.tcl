# Another round of the ECO's routing: the nets on the router's markers, and held nets within 2.5 um.
# With 1 um, four markers stayed beside the new flops after two rounds (pause-11).
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/route.odb
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem $build/reports/eco_pause

# Markers of the last round
set nets {}
set boxes {}
set report [open $stem.drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_reroute: no net $name" }
    dict set nets $name $net
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
  }
}
close $report
if {![llength $boxes]} { error "eco_reroute: no markers in $stem.drc.rpt" }
file rename -force $stem.drc.rpt $stem.drc.before_reroute.rpt
puts "eco_reroute: [llength $boxes] markers on [dict size $nets] nets"

source flow/eco_route.tcl
route_changed_nets [dict values $nets] $boxes 2.5 $::env(PATCHES) $stem.router.rpt

write_db $build/route.odb
write_def $build/route.def
