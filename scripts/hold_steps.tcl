# Hold slack of every endpoint near the margin, on one database and one kind of parasitics
# DB names the database, PARASITICS is placement, global_routing or spef (with SPEF), OUT the table.
set db_path $::env(DB)
set parasitics $::env(PARASITICS)
set out_path $::env(OUT)
set slack_limit_ps 200

if {$parasitics ni {placement global_routing spef}} {
  puts "HOLDSTEPS FAIL unknown PARASITICS $parasitics"
  exit 1
}
if {![file exists $db_path]} {
  puts "HOLDSTEPS FAIL no stage database $db_path"
  exit 1
}
set spef_path [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "spef" && ![file exists $spef_path]} {
  puts "HOLDSTEPS FAIL no SPEF '$spef_path' for $db_path"
  exit 1
}

source flow/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $db_path
source flow/rc.tcl
source flow/rvt_views.tcl
set block [ord::get_db_block]

# Parasitics, in the order each stage reads them
# The port budgets take their reference register from the clock arrival at the time the SDC is
# read, so the SDC is read where the stage reads it: before the estimate at the tree and
# global-route stages, and again after the SPEF at the swap stage and in sign-off.
set ::scan_free 1
set ::clock_tree_built 1
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    read_sdc constraints/gemv_engine_func.sdc
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      puts "HOLDSTEPS FAIL $db_path holds no global routes"
      exit 1
    }
    set_wire_rc -clock -layer M5
    read_sdc constraints/gemv_engine_func.sdc
    estimate_parasitics -global_routing
  }
  spef {
    read_sdc constraints/gemv_engine_func.sdc
    foreach corner {slow fast} {
      tee -variable spef_log -quiet [list read_spef -corner $corner $spef_path]
      set unmatched [regexp -all -line -inline {^\[WARNING STA-.*$} $spef_log]
      if {[llength $unmatched]} {
        puts "HOLDSTEPS FAIL $spef_path does not match $db_path: [llength $unmatched] warnings, the first [lindex $unmatched 0]"
        exit 1
      }
    }
    read_sdc constraints/gemv_engine_func.sdc
  }
}

proc endpoint_kind {path} {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} { return port_in }
  if {[$pin is_top_level_port]} { return port_out }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { return sram }
  if {[get_property $pin lib_pin_name] eq "SI"} { return scan_input }
  return data
}

# Endpoint tables
# Each corner gets the worst path of every endpoint, then the worst path from an input port, so
# that a port path is measured also where a register path is worse.
set out [open $out_path.new w]
puts $out "database\t$db_path"
puts $out "parasitics\t$parasitics"
foreach corner {slow fast} {
  foreach {section from} [list all {} from_inputs [list -from [all_inputs -no_clocks]]] {
    set lines 0
    puts $out "section\t$corner\t$section"
    foreach path [find_timing_paths -path_delay min -corner $corner {*}$from -slack_max $slack_limit_ps \
        -group_path_count 500000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "HOLDSTEPS FAIL slack $slack at [get_full_name [get_property $path endpoint]] is not a figure in ps"
        exit 1
      }
      puts $out [format "%s\t%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] [endpoint_kind $path] \
        [get_full_name [get_property $path startpoint]] $slack]
      incr lines
    }
    puts $out "end\t$corner\t$section\t$lines"
    puts "holdsteps: $corner $section, $lines endpoints under $slack_limit_ps ps"
  }
}

# Netlist, to show which databases share one
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  lappend cells "[$inst getName] $master"
}
puts $out "cells\t[llength $cells]"
foreach line [lsort $cells] { puts $out "cell\t$line" }
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] { lappend connections "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend connections "[$net getName] [$bterm getName]" }
}
puts $out "connections\t[llength $connections]"
foreach line [lsort $connections] { puts $out "pin\t$line" }
puts $out "done"
close $out
file rename -force $out_path.new $out_path
puts "HOLDSTEPS PASS hold slack of $db_path on $parasitics parasitics written to $out_path"
