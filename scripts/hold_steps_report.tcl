# Step from each stage's hold estimate to extracted hold, by endpoint kind and corner
# Arguments: the tables of hold_steps.tcl for tree, global_route, routed, final and cts, then the report.
set interest_ps 40.0

proc fail {text} {
  puts "HOLDSTEPS FAIL $text"
  exit 1
}

if {[llength $argv] != 6} { fail "expected five tables and a report path, got: $argv" }
lassign $argv tree_path global_path routed_path final_path cts_path report_path

# Tables
# A table without both corners' sections, its netlist or its closing line is refused.
proc read_table {path} {
  if {![file exists $path]} { fail "no table $path" }
  set table [dict create cells {} pins {} sections {}]
  set channel [open $path]
  set section ""
  set done 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      database - parasitics { dict set table [lindex $fields 0] [lindex $fields 1] }
      section { set section [lindex $fields 1],[lindex $fields 2]; dict set table sections $section {} }
      end {
        set key [lindex $fields 1],[lindex $fields 2]
        if {$key ne $section} { fail "$path line $number closes $key inside $section" }
        if {[dict size [dict get $table sections $section]] != [lindex $fields 3]} {
          fail "$path: section $section holds [dict size [dict get $table sections $section]] endpoints, its closing line says [lindex $fields 3]"
        }
        dict set table closed $section 1
        set section ""
      }
      cells - connections { dict set table count_[lindex $fields 0] [lindex $fields 1] }
      cell { dict lappend table cells [lindex $fields 1] }
      pin { dict lappend table pins [lindex $fields 1] }
      done { set done 1 }
      default {
        if {$section eq "" || [llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          fail "$path line $number is not an endpoint line: $line"
        }
        lassign $fields endpoint kind start slack
        dict set table sections $section $endpoint [list $kind $start $slack]
      }
    }
  }
  close $channel
  if {!$done} { fail "$path ends before its closing line" }
  foreach corner {slow fast} {
    foreach name {all from_inputs} {
      if {![dict exists $table closed $corner,$name]} { fail "$path has no section $name at $corner" }
    }
  }
  if {[llength [dict get $table cells]] != [dict get $table count_cells]} { fail "$path: cell list is cut short" }
  if {[llength [dict get $table pins]] != [dict get $table count_connections]} { fail "$path: connection list is cut short" }
  return $table
}

set tree [read_table $tree_path]
set global [read_table $global_path]
set routed [read_table $routed_path]
set final [read_table $final_path]
set cts [read_table $cts_path]
foreach {name table expected} [list TREE $tree placement GLOBAL_ROUTE $global global_routing ROUTED $routed spef FINAL $final spef CTS $cts placement] {
  if {[dict get $table parasitics] ne $expected} { fail "$name table is on [dict get $table parasitics] parasitics, not $expected" }
}

set report [open $report_path.new w]
proc out {text} { puts $::report $text }

# Netlists
# The estimates and the SPEF must be timed on the same cells and connections, so that the step is
# the parasitics alone.
proc masters {table} {
  set found [dict create]
  foreach line [dict get $table cells] { dict set found {*}$line }
  return $found
}
if {[dict get $tree database] ne [dict get $global database]} { fail "TREE and GLOBAL_ROUTE tables come from different databases" }
if {[dict get $global cells] ne [dict get $routed cells]} { fail "[dict get $global database] and [dict get $routed database] differ in their cells" }
if {[dict get $global pins] ne [dict get $routed pins]} { fail "[dict get $global database] and [dict get $routed database] differ in their connections" }
out "section netlists"
out "[dict get $global database] and [dict get $routed database]: the same [llength [dict get $global cells]] cells and [llength [dict get $global pins]] connections"

set routed_masters [masters $routed]
set final_masters [masters $final]
set swaps [dict create]
if {[lsort [dict keys $routed_masters]] ne [lsort [dict keys $final_masters]]} { fail "[dict get $final database] has other cells than [dict get $routed database], fillers aside" }
dict for {name master} $routed_masters {
  set after [dict get $final_masters $name]
  if {$after eq $master} continue
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  regsub {_ASAP7_75t_(L|SL|R)$} $after {} base_after
  if {$base ne $base_after} { fail "$name is $master in [dict get $routed database] and $after in [dict get $final database]" }
  regexp {_ASAP7_75t_(L|SL|R)$} $after -> flavour
  dict incr swaps $flavour
}
if {[dict get $routed pins] ne [dict get $final pins]} { fail "[dict get $final database] differs from [dict get $routed database] in its connections" }
set swapped 0
dict for {flavour count} $swaps { incr swapped $count }
out "[dict get $final database]: the same cells and connections, $swapped cells in another threshold flavour ([dict get $swaps])"
set cts_masters [masters $cts]
set added 0
dict for {name master} [masters $global] { if {![dict exists $cts_masters $name]} { incr added } }
out "[dict get $cts database]: [dict size $cts_masters] cells, [llength [dict get $global cells]] at global route with $added added there"
out "end netlists"

# Step figures
# Loss is the estimate's slack less the extracted slack, so a positive loss is hold that the
# estimate promised and the wires did not give.
proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max($index, 0)}]]
}
proc loss_row {label losses} {
  if {![llength $losses]} { return [format "%-28s %6d" $label 0] }
  set sorted [lsort -real $losses]
  set sum 0.0
  set changed 0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
    if {abs($value) > 0.5} { incr changed }
  }
  return [format "%-28s %6d %7d %7.1f %7.1f %7.1f %7.1f" $label [llength $sorted] $changed [expr {$sum / [llength $sorted]}] \
    [percentile $sorted 0.9] [percentile $sorted 0.99] [lindex $sorted end]]
}
# changed: endpoints whose slack moved by more than 0.5 ps
set header [format "%-28s %6s %7s %7s %7s %7s %7s" kind count changed mean p90 p99 worst]

# Endpoints under the interest line in any of the three tables. One that is missing from a table
# lay over its 200 ps limit there and is counted at that limit.
proc interest {corner section kinds} {
  set found [dict create]
  foreach table [list $::tree $::global $::routed] {
    dict for {endpoint entry} [dict get $table sections $corner,$section] {
      if {[lindex $entry 2] < $::interest_ps} { dict set found $endpoint 1 }
    }
  }
  set kept {}
  foreach endpoint [dict keys $found] {
    foreach table [list $::routed $::global $::tree] {
      set sections [dict get $table sections $corner,$section]
      if {[dict exists $sections $endpoint]} {
        set kind [lindex [dict get $sections $endpoint] 0]
        break
      }
    }
    if {$kind in $kinds} { lappend kept [list $endpoint $kind] }
  }
  return $kept
}
proc slack_of {table corner section endpoint} {
  set sections [dict get $table sections $corner,$section]
  if {![dict exists $sections $endpoint]} {
    incr ::over_limit
    return 200.0
  }
  return [lindex [dict get $sections $endpoint] 2]
}

set kind_names {scan_input "scan input" data "functional data" sram "SRAM pin" port_in "input port to register" port_out "register to output port"}
set over_limit 0
foreach {step_name estimate extracted} [list tree_to_routed $tree $routed global_to_routed $global $routed tree_to_global $tree $global \
    tree_to_final $tree $final global_to_final $global $final routed_to_final $routed $final cts_to_tree $cts $tree] {
  foreach corner {slow fast} {
    out "section $step_name $corner"
    out $header
    set rows {}
    foreach {section kinds} {all {scan_input data sram port_out} from_inputs {port_in}} {
      set losses [dict create]
      foreach entry [interest $corner $section $kinds] {
        lassign $entry endpoint kind
        dict lappend losses $kind [expr {[slack_of $estimate $corner $section $endpoint] - [slack_of $extracted $corner $section $endpoint]}]
      }
      foreach kind $kinds {
        out [loss_row [dict get $kind_names $kind] [expr {[dict exists $losses $kind] ? [dict get $losses $kind] : {}}]]
      }
    }
    out "end $step_name $corner"
  }
}

# Endpoints that the stage left near its margin, under 15 ps on its own estimate at FF
foreach {step_name estimate} [list tree_to_routed $tree global_to_routed $global] {
  out "section near_$step_name fast"
  out $header
  foreach {section kinds} {all {scan_input data sram port_out} from_inputs {port_in}} {
    set losses [dict create]
    dict for {endpoint entry} [dict get $estimate sections fast,$section] {
      lassign $entry kind start slack
      if {$slack >= 15 || $kind ni $kinds} continue
      dict lappend losses $kind [expr {$slack - [slack_of $routed fast $section $endpoint]}]
    }
    foreach kind $kinds {
      out [loss_row [dict get $kind_names $kind] [expr {[dict exists $losses $kind] ? [dict get $losses $kind] : {}}]]
    }
  }
  out "end near_$step_name fast"
}

# Output ports lie far above the interest line, so every one that the routed table holds is shown
foreach {step_name estimate} [list tree_to_routed $tree global_to_routed $global] {
  foreach corner {slow fast} {
    out "section outputs_$step_name $corner"
    out $header
    set losses {}
    set least ""
    dict for {endpoint entry} [dict get $routed sections $corner,all] {
      if {[lindex $entry 0] ne "port_out"} continue
      lappend losses [expr {[slack_of $estimate $corner all $endpoint] - [lindex $entry 2]}]
      if {$least eq "" || [lindex $entry 2] < $least} { set least [lindex $entry 2] }
    }
    out [loss_row "register to output port" $losses]
    if {$least ne ""} { out [format "least extracted slack %.1f ps" $least] }
    out "end outputs_$step_name $corner"
  }
}

# Input ports by interface, at FF
foreach {step_name estimate} [list tree_to_routed $tree global_to_routed $global] {
  out "section ports_$step_name fast"
  out $header
  set losses [dict create]
  foreach entry [interest fast from_inputs port_in] {
    set endpoint [lindex $entry 0]
    set start [lindex [dict get $routed sections fast,from_inputs $endpoint] 1]
    regsub {\[.*$} $start {} port
    regsub {^(s_axi)_.*$} $port {\1} port
    dict lappend losses $port [expr {[slack_of $estimate fast from_inputs $endpoint] - [slack_of $routed fast from_inputs $endpoint]}]
  }
  set others {}
  foreach port [lsort [dict keys $losses]] {
    out [loss_row $port [dict get $losses $port]]
    if {$port ne "scan_in"} { lappend others {*}[dict get $losses $port] }
  }
  out [loss_row "all but scan_in" $others]
  out "end ports_$step_name fast"
}

# Worst endpoints of each kind from global route to extracted wires, at FF
out "section worst_global_to_routed fast"
foreach {section kinds} {all {scan_input data sram port_out} from_inputs {port_in}} {
  foreach kind $kinds {
    set ranked {}
    foreach entry [interest fast $section $kind] {
      set endpoint [lindex $entry 0]
      set before [slack_of $global fast $section $endpoint]
      set after [slack_of $routed fast $section $endpoint]
      lappend ranked [list [expr {$before - $after}] $before $after $endpoint [lindex [dict get $routed sections fast,$section $endpoint] 1]]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
      out [format "%-12s loss %6.1f  %6.1f -> %6.1f ps  %s from %s" $kind {*}$row]
    }
  }
}
out "end worst_global_to_routed fast"
out "slack look-ups over the 200 ps limit of a table, counted at the limit: $over_limit"
close $report
file rename -force $report_path.new $report_path

# Every section must be in the report
set text [read [set channel [open $report_path]]]
close $channel
foreach name {netlists tree_to_routed global_to_routed tree_to_global routed_to_final cts_to_tree near_tree_to_routed near_global_to_routed outputs_tree_to_routed outputs_global_to_routed ports_tree_to_routed ports_global_to_routed worst_global_to_routed} {
  if {![regexp "section $name" $text] || ![regexp "end $name" $text]} { fail "report $report_path has no section $name" }
}
puts $text
puts "HOLDSTEPS PASS steps of [dict get $tree database], [dict get $routed database] and [dict get $final database] written to $report_path"
