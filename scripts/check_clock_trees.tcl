# Insertion delay and skew of the clk and axi_clk trees at one corner
set limit_ps 30.0
set largest_leaf 64

set path $::env(DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![file exists $path]} {
  puts "CLOCKS FAIL no clock tree database $path"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "CLOCKS FAIL unknown corner $corner"
  exit 1
}
read_db $path
set block [ord::get_db_block]

# Views of the one corner
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Clock networks, from each clock port through buffers, inverters and clock gates
proc passes_clock {master} { return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]] }
proc is_register {master} { return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] }

set registers [dict create clk {} axi_clk {}]
set srams [dict create clk {} axi_clk {}]
set widest 0
set widest_net ""
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "CLOCKS FAIL no net on port $port"
    exit 1
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          dict lappend srams $port $pin_name
        } elseif {[is_register $master]} {
          dict lappend registers $port $pin_name
        } elseif {[passes_clock $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          puts "CLOCKS FAIL $port reaches [$inst getName] ([$master getName]), which is no buffer, gate or register"
          exit 1
        }
      }
      if {$loads > $widest} {
        set widest $loads
        set widest_net "[$net getName] of $port"
      }
    }
    set nets $next
  }
}

# An ideal clock still drives every register from a handful of nets
if {$widest > $largest_leaf} {
  puts "CLOCKS FAIL no clock tree in $path: net $widest_net drives $widest pins, and no net of a built tree drives more than $largest_leaf"
  exit 1
}

# Wires, after the clocks, case analysis and loads of the SDC. Derates come off, so the arrivals
# are the nominal insertion delays of the corner.
source flow/rc.tcl
read_sdc constraints/gemv_engine_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # A routed database is timed on the SPEF that the flow extracted from it, never on estimates
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $path].spef"}]
  if {![file exists $spef]} {
    puts "CLOCKS FAIL no SPEF $spef for the routed database $path"
    exit 1
  }
  tee -variable spef_log -quiet [list read_spef $spef]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-.*$} $spef_log]
  if {[llength $unmatched]} {
    puts "CLOCKS FAIL $spef does not match $path: [llength $unmatched] warnings, the first [lindex $unmatched 0]"
    exit 1
  }
  set wires "extracted, from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement, clock wires as M5"
}

# get_property on a pin crashes the timer while it has no graph, and read_spef builds none, so the
# timing is updated first
sta::find_timing
puts "clocks: $corner, $path, wires $wires, largest clock net fanout $widest"

# Arrival of the rising edge at each sink
proc arrivals {pin_names} {
  set times {}
  foreach name $pin_names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "CLOCKS FAIL timer finds no pin $name"
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      puts "CLOCKS FAIL no clock arrives at $name"
      exit 1
    }
    lappend times $arrival
  }
  return $times
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $high $mean]
}

set means [dict create]
foreach port {clk axi_clk} {
  set pins [dict get $registers $port]
  if {![llength $pins]} {
    puts "CLOCKS FAIL $port reaches no register"
    exit 1
  }
  lassign [summary [arrivals $pins]] low high mean
  dict set means $port $mean
  puts [format "clocks: %-7s %5d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $port [llength $pins] $low $high $mean [expr {$high - $low}]]
  set pins [dict get $srams $port]
  if {[llength $pins]} {
    lassign [summary [arrivals $pins]] low high sram_mean
    puts [format "clocks: %-7s %5d SRAM clock pins, insertion %.1f to %.1f ps, mean %.1f ps (%+.1f ps from the register mean)" \
      $port [llength $pins] $low $high $sram_mean [expr {$sram_mean - $mean}]]
  }
}

set gap [expr {abs([dict get $means clk] - [dict get $means axi_clk])}]
set verdict [format "at %s the mean register insertion of clk (%.1f ps) and axi_clk (%.1f ps) differ by %.1f ps, limit %.0f ps" \
  $corner [dict get $means clk] [dict get $means axi_clk] $gap $limit_ps]
if {$gap > $limit_ps} {
  puts "CLOCKS FAIL $verdict"
  exit 1
}
puts "CLOCKS PASS $verdict"
