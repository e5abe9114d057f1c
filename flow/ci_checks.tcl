# Gates of the CI flow on the globally placed design, for one mode's constraints
source flow/setup.tcl
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/global_place.odb"}]
source flow/rc.tcl

set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/gemv_engine_$mode.sdc"}]
set failures {}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Constraints that match nothing
# OpenSTA only warns about a name that matches nothing, so every warning while reading counts.
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) } $line]} { lappend failures "sdc ($mode): $line" }
}

# Unconstrained endpoints and clocking
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1, so every gated register
# reads as unclocked. Shift paths are timed instead by the flow's own constraints, which leave scan_en free.
if {$mode ne "shift"} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} { lappend failures "check_setup ($mode): $line" }
  }
}

# Macros: placed, fixed, inside the core, on the grid, in a legal orientation and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  set orientation [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed MX MY R180 }
  if {$orientation ni $allowed} { lappend failures "macro $name has orientation $orientation, its LEF allows $allowed" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} { lappend failures "found [llength $macros] macros, expected 12" }

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_supplies > 20} { lappend failures "[expr {$open_supplies - 20}] more supply pins are unconnected" }

# The grid must reach every macro and tap. Cells are not legal yet and would read as unconnected,
# so they are taken out of this session before the check.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { $inst setPlacementStatus UNPLACED }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "power grid $net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CI FAIL $failure" }
  error "ci_checks ($mode): [llength $failures] failures"
}
puts "ci_checks ($mode): clean"
