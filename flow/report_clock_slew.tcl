# Slew at every clock input pin at TT, the corner of signoff's clock-pin limit (60 ps on ASAP7).
# A figure for the flow's own stages, read in a session of its own with the TT views only.
# DB names the database; PARASITICS is placement or global_routing.
set platform $::env(PLATFORM_DIR)
set db_path $::env(DB)
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_routing}} { error "report_clock_slew: unknown PARASITICS $parasitics" }
read_db $db_path
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $views] != 1} { error "report_clock_slew: [llength $views] TT views for $group $vt" }
    read_liberty [lindex $views 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source flow/rc.tcl
set_wire_rc -clock -layer M5
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
estimate_parasitics -$parasitics

set pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} { error "report_clock_slew: no timing pin for [$iterm getName]" }
    lappend pins [list [get_property $pin slew_max] [$iterm getName]]
  }
}
if {![llength $pins]} { error "report_clock_slew: no clock pins" }
set pins [lsort -real -decreasing -index 0 $pins]
set over 0
foreach entry $pins { if {[lindex $entry 0] > 60} { incr over } }
puts [format "clock_slew: %d clock input pins at TT on %s parasitics, worst %.1f ps, %d over 60 ps" \
  [llength $pins] $parasitics [lindex $pins 0 0] $over]
foreach entry [lrange $pins 0 19] { puts [format "clock_slew: %6.1f ps %s" {*}$entry] }
