# Setup slack of the selector loop at SS, on extracted wires
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60.0}]

set path $::env(DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $path].spef"}]
if {![file exists $path]} {
  puts "SELECTOR FAIL no routed database $path"
  exit 1
}
if {![file exists $spef]} {
  puts "SELECTOR FAIL no SPEF $spef for $path"
  exit 1
}
read_db $path

# Slow corner views
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source flow/rc.tcl

# Extracted wires. A SPEF that names nets the database lacks was extracted from another layout.
tee -variable spef_log -quiet [list read_spef $spef]
set unmatched [regexp -all -line -inline {^\[WARNING STA-.*$} $spef_log]
if {[llength $unmatched]} {
  puts "SELECTOR FAIL $spef does not match $path: [llength $unmatched] warnings, the first [lindex $unmatched 0]"
  exit 1
}

# Constraints as the flow reads them after the tree
set ::clock_tree_built 1
set ::scan_free 1
read_sdc constraints/gemv_engine_func.sdc

set selector_flops {}
foreach cell [all_registers -cells] {
  if {[string match *selector.* [get_full_name $cell]]} { lappend selector_flops $cell }
}
if {![llength $selector_flops]} {
  puts "SELECTOR FAIL no selector registers in $path"
  exit 1
}
puts "selector: SS, $path, wires from $spef, [llength $selector_flops] selector registers"

# Worst endpoints of the loop
set ends {}
foreach end [find_timing_paths -path_delay max -from $selector_flops -to $selector_flops \
               -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  lappend ends [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
if {![llength $ends]} {
  puts "SELECTOR FAIL no timed path from selector registers to selector registers in $path"
  exit 1
}
set ends [lsort -real -index 0 $ends]
foreach end $ends {
  lassign $end slack from to
  puts [format "selector: slack %6.1f ps from %s to %s" $slack $from $to]
}

report_checks -path_delay max -from $selector_flops -to $selector_flops -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

lassign [lindex $ends 0] slack from to
set verdict [format "at SS the selector loop has %.1f ps of setup slack, limit %.0f ps, on the path from %s to %s" \
  $slack $limit_ps $from $to]
if {$slack < $limit_ps} {
  puts "SELECTOR FAIL $verdict"
  exit 1
}
puts "SELECTOR PASS $verdict"
