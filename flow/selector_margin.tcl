# Extra setup uncertainty at the selector's registers while setup is repaired
proc selector_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *selector.* [get_full_name $pin]]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no selector registers found" }
  return $pins
}

# The SDC's 27 ps comes first; a pin's own uncertainty replaces the clock's
proc selector_margin_set {extra_ps} {
  set_clock_uncertainty -setup [expr {27 + $extra_ps}] [selector_clock_pins]
}

proc selector_margin_clear {} {
  unset_clock_uncertainty -setup [selector_clock_pins]
}
