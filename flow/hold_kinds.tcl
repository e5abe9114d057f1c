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
      } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
      } elseif {[get_property $pin lib_pin_name] eq "SI"} {
        set kind scan_input
      } else {
        set kind data
      }
      dict incr counts $kind
      if {[get_property $path slack] < 0} { incr negative }
    }
    puts "$label, $corner: endpoints under $margin_ps ps: $counts ($negative below zero)"
  }
}
