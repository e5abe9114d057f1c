# Closing ECO on the routed and swapped base, timed on its extracted wires
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $build/eco.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/gemv_engine_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/route.spef
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set fix $build/fix
file mkdir $fix $fix/reports
if {![grt::have_routes]} { error "base_fix: eco.odb holds no global routes" }
global_route -start_incremental
sta::worst_slack_cmd max

# Yosys names keep their brackets, which odb escapes
proc find_inst {name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc clock_arrival_at {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk slow]} { return "" }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# Slew
# A long wire from a small driver can leave its far pin over Liberty's 320 ps at SS, which only the
# extracted wires show (spare-2: _57968_/A at 329 ps, 31.8 fF behind a BUFx3). Such a pin gets a
# BUFx4f halfway along, which halves the wire's RC on each side.
set slew_limit 310
set touched {}
set slew_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew > $slew_limit} { lappend slew_pins [list $iterm $slew] }
  }
}
set buffers 0
set new_cells {}
foreach entry $slew_pins {
  lassign $entry iterm slew
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq ""} { error "base_fix: [$iterm getName] has no driver" }
  lassign [$driver getAvgXY] - dx dy
  lassign [$iterm getAvgXY] - px py
  set name slew_fix_[incr buffers]
  insert_buffer -load_pins [list [sta::find_pin [$iterm getName]]] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer appends a number to the names and puts the buffer beside the load, so the buffer
  # is found from the load and set halfway
  set new_net [$iterm getNet]
  foreach candidate [$new_net getITerms] {
    if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
  }
  $buffer setLocation [expr {round(($dx + $px) / 2.0)}] [expr {round(($dy + $py) / 2.0)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  puts [format "base_fix: %s at %.1f ps, %s halfway from %s" [$iterm getName] $slew [$buffer getName] [$driver getName]]
}

# Port registers
# A clock slew buffer of the trees that serves port registers alone holds them behind its own delay,
# and one such register read 61.9 ps after the port mean at SS (spare-2, limit 45.5 ps). Where its
# registers stand more than 30 ps after the mean, the buffer is taken out and they join its input net.
# Port registers on clk: those that a data port reaches through buffers and inverters alone
proc is_buffer {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
proc is_flop {inst} { return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] }
set port_flops {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk axi_clk rst_n axi_rst_n scan_en test_mode}} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_flop $inst]} { dict set port_flops [$inst getName] $inst }
        if {[is_buffer $inst]} { lappend pending [[$inst findITerm Y] getNet] }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_flop $inst]} { dict set port_flops [$inst getName] $inst }
        if {[is_buffer $inst]} { lappend pending [[$inst findITerm A] getNet] }
      }
    }
  }
}
set port_clocks {}
set port_insts {}
dict for {name inst} $port_flops {
  set clock_pin [[$inst findITerm CLK] getName]
  set arrival [clock_arrival_at $clock_pin]
  if {$arrival eq ""} continue
  dict set port_clocks $clock_pin $arrival
  dict set port_insts $clock_pin $inst
}
if {![dict size $port_clocks]} { error "base_fix: no port register found" }
set sum 0.0
dict for {pin arrival} $port_clocks { set sum [expr {$sum + $arrival}] }
set port_mean [expr {$sum / [dict size $port_clocks]}]
puts [format "base_fix: %d port registers, mean clk arrival %.1f ps at SS" [dict size $port_clocks] $port_mean]

set removed 0
dict for {pin arrival} $port_clocks {
  if {$arrival <= $port_mean + 30} continue
  set clock_net [[[dict get $port_insts $pin] findITerm CLK] getNet]
  set buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match clock_slew_buffer* [$buffer getName]]} {
    puts [format "base_fix: %s at %.1f ps, behind no clock slew buffer, left" $pin $arrival]
    continue
  }
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set all_ports 1
  foreach iterm $loads {
    if {![dict exists $port_clocks [$iterm getName]]} { set all_ports 0 }
  }
  if {!$all_ports} {
    puts [format "base_fix: %s at %.1f ps, its slew buffer also clocks other registers, left" $pin $arrival]
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts [format "base_fix: %s at %.1f ps, %s taken out, %d registers moved to %s" $pin $arrival \
    [$buffer getName] [llength $loads] [$input_net getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $clock_net
  dict set touched [$input_net getName] $input_net
  incr removed
}
puts "base_fix: $buffers slew buffers added, $removed clock slew buffers taken out"

# Legalization moves only the new buffers, with a free site on each side for pin access, as in the
# pause ECO
set locked {}
foreach inst $new_cells { dpl::set_padding_inst $inst 1 1 }
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The changed nets lose their wires, and so does every net with metal on M1 to M3 over a new buffer
source flow/eco_route.tcl
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
release_nets [dict values $touched] $boxes
global_route -end_incremental -verbose
write_db $fix/place.odb
