# Hold endpoints under a margin, by kind and corner
proc hold_kinds {label margin_ps} {
  foreach corner {slow fast} {
    set counts [dict create sram 0 scan_input 0 port 0 data 0]
    set negative 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin_ps \
        -group_path_count 50000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set start [get_property $path startpoint]
      if {[$pin is_top_level_port] || [$start is_top_level_port]} {
        set kind port
      } else {
        set kind [hold_pin_kind $pin]
      }
      dict incr counts $kind
      if {[get_property $path slack] < 0} { incr negative }
    }
    puts "$label, $corner: endpoints under $margin_ps ps: $counts ($negative below zero)"
  }
}

# Hold repair with a margin for each kind of endpoint
# repair_timing takes one hold margin for the whole design, so the kinds are repaired in rounds from
# the largest margin down. In each round the kinds with a smaller margin are hidden behind hold-only
# false paths, which are unset before the next round. The last round sees every endpoint.
# A hold buffer in front of one pin speeds up the driver's other loads, so a later round can take
# an earlier kind back under its margin (D pins behind scan hold buffers on the same Q net). The
# rounds therefore run twice.
proc hold_pin_kind {pin} {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { return sram }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    if {[info exists ::hold_scan_critical] && [dict exists $::hold_scan_critical [get_full_name $pin]]} { return scan_critical }
    return scan_input
  }
  return data
}

# Scan inputs whose launch register has little setup slack through its output at SS. The swap stage
# on extracted wires mends a scan link that misses hold by slowing its launch register, since the
# link has no other cell, but only where at least 40 ps of setup slack runs through that register.
# These links therefore get a kind of their own, scan_critical, which global route repairs to the
# whole step that it loses on extracted wires. The set is empty unless a stage makes it.
proc hold_mark_scan_critical {hold_limit setup_limit} {
  set names {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_limit \
      -group_path_count 50000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SI"} continue
    lappend names [get_full_name $pin]
  }
  # Paths are freed by the next search, so the pins are named first
  set ::hold_scan_critical [dict create]
  foreach name $names {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set paths [find_timing_paths -through $driver -path_delay max -corner slow]
    if {![llength $paths]} continue
    set setup [get_property [lindex $paths 0] slack]
    if {$setup < $setup_limit} {
      dict set ::hold_scan_critical $name $setup
      puts [format "hold: scan_critical %s, setup %.1f ps through %s" $name $setup [get_full_name $driver]]
    }
  }
  puts "hold: [dict size $::hold_scan_critical] scan inputs under $hold_limit ps at FF with under $setup_limit ps of setup through the launch register"
}

# Register paths are hidden at the kind's pins, port paths at the input ports. A list of registers
# after -from took the session past 40 GB, so the pins alone are named. The reset ports are left
# out, because unsetting a hold false path from them would also remove the one the SDC gives them.
proc hold_kind_exceptions {kind pins} {
  switch $kind {
    scan_port { return [list [list -from [get_ports scan_in*]]] }
    port {
      set inputs {}
      foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name ni {rst_n axi_rst_n} && ![string match scan_in* $name]} { lappend inputs $port }
      }
      return [list [list -from $inputs] [list -to [all_outputs]]]
    }
    default {
      if {![llength $pins]} { return {} }
      return [list [list -to [get_pins $pins]]]
    }
  }
}

# Pins of each kind with a register path under the limit. Port paths are hidden while they are
# found, so that an endpoint whose worst path starts at a port still shows its register paths.
proc hold_kind_pins {limit} {
  set ports [concat [hold_kind_exceptions scan_port {}] [hold_kind_exceptions port {}]]
  foreach exception $ports { set_false_path -hold {*}$exception }
  set found [dict create sram {} scan_input {} data {}]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      dict set found [hold_pin_kind $pin] [get_full_name $pin] 1
    }
  }
  foreach exception $ports { unset_path_exceptions -hold {*}$exception }
  return [dict map {kind names} $found { dict keys $names }]
}

proc repair_hold_by_kind {margins args} {
  set largest [tcl::mathfunc::max {*}[dict values $margins]]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set pins [hold_kind_pins $largest]
    foreach level [lsort -real -decreasing -unique [dict values $margins]] {
      set hidden {}
      dict for {kind margin} $margins {
        if {$margin >= $level} continue
        set names [expr {[dict exists $pins $kind] ? [dict get $pins $kind] : {}}]
        lappend hidden {*}[hold_kind_exceptions $kind $names]
      }
      foreach exception $hidden { set_false_path -hold {*}$exception }
      hold_kinds "hold: pass $pass at $level ps, visible" $level
      repair_timing -hold -hold_margin $level {*}$args
      foreach exception $hidden { unset_path_exceptions -hold {*}$exception }
    }
  }
}
