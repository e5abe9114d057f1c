# Repair on extracted wires by threshold swaps, between detailed routing and filler
source flow/setup.tcl
read_db $build/route.odb
source flow/rc.tcl
set start [clock seconds]
set stem $build/reports/eco
file mkdir [file dirname $stem]

# RVT views
# A swap between threshold flavours keeps the cell's footprint and pins, so no wire changes and
# the extracted parasitics stay valid. RVT slows a cell for hold, SLVT speeds one for setup or slew.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/rvt_views.tcl

# Parasitics of route.odb
# They come from flow/extract.tcl in a session of its own. Extraction rewrites every net's wire and
# drops the router's patches, so a database written after it sends the router back over every net.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
read_sdc constraints/gemv_engine_func.sdc

# Worst slack of each check and the pins over a slew limit, in ps
proc worst {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "eco: no $side path at $corner" }
  return $worst
}

proc slew_violators {limit_ps} {
  set_max_transition $limit_ps [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators -corner slow}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  read_sdc constraints/gemv_engine_func.sdc
  return $pins
}

proc figures {} {
  return [list [worst max slow] [worst min slow] [worst min fast] [llength [slew_violators 320]]]
}

# Swaps
proc flavour_of {cell} {
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavour]} { return "" }
  return $flavour
}

proc swap {cell flavour} {
  regsub {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] _ASAP7_75t_$flavour name
  set lib_cells [get_lib_cells -quiet */$name]
  if {![llength $lib_cells]} { error "eco: no cell $name" }
  replace_cell $cell [lindex $lib_cells 0]
  lappend ::swapped [list [get_full_name $cell] $name]
}

proc slack_through {pin side corner} {
  set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# Cells on the data path of each path, launch register first. Paths are freed by the next search,
# so their cells are read at once.
proc path_cells {paths} {
  set found {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      lappend cells [list [get_cells -of_objects $pin] $pin]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  return $found
}

set swapped {}
set before [figures]
puts [format "eco: before, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF, %d pins over 320 ps" {*}$before]

# Slew
# Each pin over 304 ps at SS, 5% under Liberty's limit, gets its driver in SLVT.
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators 304]
  if {![llength $pins]} break
  foreach name $pins {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[flavour_of $cell] eq "L"} { swap $cell SL }
    }
  }
}

# Setup
# Cells on each path under 17 ps at SS go to SLVT, the slowest stages first, unless that would take
# hold at FF through them under 10 ps. The block keeps 15 ps of setup margin on extracted wires.
for {set pass 1} {$pass <= 4} {incr pass} {
  set failing [path_cells [find_timing_paths -path_delay max -corner slow -slack_max 17 -group_path_count 200 -endpoint_path_count 1]]
  if {![llength $failing]} break
  foreach entry $failing {
    lassign $entry endpoint slack cells
    foreach item $cells {
      lassign $item cell pin
      if {[flavour_of $cell] ne "L"} continue
      if {[slack_through $pin min fast] < 10} continue
      swap $cell SL
    }
  }
}

# Hold
# Each endpoint under 6 ps at either corner gets one cell of its path in RVT: the one with the
# most setup slack at SS through it, if that is at least 40 ps. Scan paths have no cell between the
# registers, so there the launch register is slowed.
set unrepaired {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set failing {}
  foreach corner {fast slow} {
    lappend failing {*}[path_cells [find_timing_paths -path_delay min -corner $corner -slack_max 6 -group_path_count 5000 -endpoint_path_count 1]]
  }
  if {![llength $failing]} break
  set unrepaired {}
  set done {}
  foreach entry $failing {
    lassign $entry endpoint slack cells
    if {[dict exists $done $endpoint]} continue
    dict set done $endpoint 1
    set best ""
    set best_slack 40
    foreach item $cells {
      lassign $item cell pin
      if {[flavour_of $cell] ne "L"} continue
      set setup [slack_through $pin max slow]
      if {$setup >= $best_slack} {
        set best $cell
        set best_slack $setup
      }
    }
    if {$best eq ""} { lappend unrepaired $endpoint; continue }
    swap $best R
  }
}

set after [figures]
puts [format "eco: after, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF, %d pins over 320 ps" {*}$after]

# Record of the swaps, by flavour
set counts [dict create L 0 SL 0 R 0]
set report [open $stem.swaps.txt w]
foreach entry $swapped {
  lassign $entry name master
  puts $report "$name $master"
  regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour
  dict incr counts $flavour
}
close $report
puts "eco: [llength $swapped] swaps, [dict get $counts SL] to SLVT and [dict get $counts R] to RVT, [expr {[clock seconds] - $start}] s"
if {[llength $unrepaired]} { puts "eco: no cell to slow on [llength $unrepaired] hold endpoints: [lrange $unrepaired 0 9]" }

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 > $stem.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 > $stem.hold.txt

# Misses that the swaps leave go on to sign-off, which judges them
lassign $after setup hold_slow hold_fast slew
if {$setup < 0 || $hold_slow < 0 || $hold_fast < 0 || $slew} {
  puts "eco: misses remain after the swaps (setup $setup ps, hold $hold_slow and $hold_fast ps, $slew pins over 320 ps)"
}
write_db $build/eco.odb
