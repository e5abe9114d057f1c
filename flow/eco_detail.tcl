# Detailed routing of the pause ECO over the whole block, from the database of flow/eco_pause.tcl
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/place.odb
source flow/rc.tcl
set block [ord::get_db_block]
set stem $build/reports/eco_detail
file mkdir [file dirname $stem]
if {![grt::have_routes]} { error "eco_detail: place.odb holds no global routes" }

# Pins that an earlier attempt left without an access point (DRT-1231, on nets that the ECO did not
# touch): their nets lose their wires too and are routed again along their global routes
set released 0
if {[info exists ::env(RELEASE_PINS)] && [file exists $::env(RELEASE_PINS)]} {
  set file [open $::env(RELEASE_PINS)]
  foreach pin [split [string trim [read $file]] "\n"] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_detail: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_detail: no net on pin $pin" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  close $file
}
puts "eco_detail: $released more nets released for pins without an access point"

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
