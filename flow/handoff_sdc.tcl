# Standalone constraints of one mode at one corner: the project's SDC with every port delay as a number
source flow/handoff_load.tcl

# The mode as sign-off reads it, on the built clock trees
set source_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Clock arrivals that the port budgets count from, in ps. The SDC gives each port delay a reference pin,
# the register nearest the clock's mean arrival, and the timer adds that pin's late arrival to -max
# delays and its early arrival to -min delays.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lindex $words end-1] ne "-reference_pin"} { error "handoff: $name has no clock tree" }
  set pin [lindex $words end]
  dict set arrivals $name pin [get_full_name $pin]
  dict set arrivals $name max [get_property $pin arrival_max_rise]
  dict set arrivals $name min [get_property $pin arrival_min_rise]
  dict set arrivals $name mean [mean_clock_arrival $name]
  puts [format "handoff: %s %s mean arrival %.1f ps, reference %s at %.1f ps late and %.1f ps early" $corner $name \
    [dict get $arrivals $name mean] [dict get $arrivals $name pin] [dict get $arrivals $name max] [dict get $arrivals $name min]]
}

# Commands of a script, with its comment and blank lines
proc script_items {text} {
  set items {}
  set pending ""
  foreach line [split [string trimright $text] "\n"] {
    set bare [string trim $line]
    if {$pending eq "" && ($bare eq "" || [string index $bare 0] eq "#")} {
      lappend items [list text $bare]
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      lappend items [list command [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} { error "handoff: unfinished command in $::source_sdc: $pending" }
  return $items
}

# Lines of the standalone SDC for a script. The flow's switches are settled as sign-off sees them,
# and each port delay against a reference register becomes a number from the clock port.
proc resolve {text} {
  global arrivals corner variables references explained
  set lines {}
  foreach item [script_items $text] {
    lassign $item kind command
    if {$kind eq "text"} {
      lappend lines $command
      continue
    }
    set verb [lindex [regexp -inline {^\S+} $command] 0]

    if {$verb eq "source"} {
      if {$command ne "source /opt/signoff/sdc.tcl"} { error "handoff: the SDC sources a file of its own: $command" }
      continue
    }

    if {$verb eq "if"} {
      if {[llength $command] != 3} { error "handoff: only a plain if is resolved: $command" }
      if {[uplevel #0 [list expr [lindex $command 1]]]} { lappend lines {*}[resolve [string trim [lindex $command 2]]] }
      continue
    }

    if {$verb eq "set"} {
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> variable clock]} {
        dict set references $variable $clock
        if {![dict exists $explained $clock]} {
          lappend lines [format "# Delays on %s count from the clock edge at the port. The project's SDC counts them from the" $clock]
          lappend lines "# clock pin of the register nearest the mean arrival,"
          lappend lines "#   [dict get $arrivals $clock pin],"
          lappend lines [format "# which the clock reaches %.1f ps late and %.1f ps early at %s on this layout. Each input delay" \
            [dict get $arrivals $clock max] [dict get $arrivals $clock min] $corner]
          lappend lines "# is the budget plus that arrival and each output delay the budget less it, late for -max and"
          lappend lines "# early for -min."
          dict set explained $clock 1
        }
      } elseif {[regexp {^set (\w+) (\[get_\w+ [^\[\]]*(\[[^\[\]]*\][^\[\]]*)*\])$} $command -> variable value]} {
        dict set variables $variable $value
      } else {
        error "handoff: unresolved variable: $command"
      }
      continue
    }

    if {$verb in {set_input_delay set_output_delay} && [regexp {\{\*\}\$(\w+)} $command -> variable]} {
      if {![dict exists $references $variable]} { error "handoff: \$$variable is no clock reference: $command" }
      set clock [dict get $references $variable]
      regsub {\{\*\}\$\w+} $command "-clock $clock" command
      set sides [regexp -all -inline {\-(?:max|min) -?[0-9.]+} $command]
      if {[llength $sides] != 1} { error "handoff: a port delay needs one -max or -min: $command" }
      regexp {(\-(?:max|min)) (-?[0-9.]+)} [lindex $sides 0] -> side budget
      set arrival [dict get $arrivals $clock [string range $side 1 end]]
      set delay [format %.1f [expr {$verb eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]]
      regsub {\-(?:max|min) -?[0-9.]+} $command "$side $delay" command
    }

    while {[regexp -indices {\$(\w+)} $command whole name]} {
      set variable [string range $command {*}$name]
      if {![dict exists $variables $variable]} { error "handoff: unresolved variable \$$variable: $command" }
      set command [string replace $command {*}$whole [dict get $variables $variable]]
    }
    if {[regexp {mean_arrival|\{\*\}} $command]} { error "handoff: unresolved command: $command" }
    lappend lines $command
  }
  return $lines
}

set variables {}
set references {}
set explained {}
set file [open $source_sdc]
set text [read $file]
close $file
set lines [resolve $text]

# Clocks propagate, as in sign-off, after the last clock definition
set last_clock [lindex [lsearch -all -regexp $lines {^(create_clock|create_generated_clock|set_clock_uncertainty) }] end]
if {$last_clock eq ""} { error "handoff: $source_sdc defines no clock" }
set lines [linsert $lines [expr {$last_clock + 1}] "set_propagated_clock \[all_clocks\]"]

# One blank line where a dropped command leaves two
set text [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]

set out [open $::env(OUT) w]
puts $out "# Generated by flow/handoff_sdc.tcl from $source_sdc for $::env(DB) at $corner, with its SPEF."
puts $out "# Edit the source SDC, not this file."
puts $out ""
puts $out $text
close $out
