# Metal fix on the routed base: spare cells reconnected by the patch, and the global router's ECO
# round on the changed nets. No cell is added, removed, moved or resized, fill included.
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $::env(BASE_DB)
source flow/rc.tcl
set block [ord::get_db_block]
set stem $build/reports/metal_fix
file mkdir [file dirname $stem]

if {![grt::have_routes]} { error "metal: the base database holds no global routes" }
global_route -start_incremental

# Yosys names keep their brackets, which odb escapes
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "metal: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "metal: no net $name"
}

set touched_nets {}
set used_cells {}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "metal: net $name exists" }
  odb::dbNet_create $::block $name
}

# Spare gates and tie nets are dont_touch, which odb enforces on connections: it is lifted for the
# change and set again after it
proc metal_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: no pin $inst_name/$pin" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [find_net $net_name]
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
  dict set ::used_cells [$inst getName] $inst
}

set cells_before [llength [$block getInsts]]
set file [open $stem.cells.txt w]
puts $file $cells_before
close $file
source $build/patch.tcl
if {[llength [$block getInsts]] != $cells_before} { error "metal: the patch changed the number of cells" }
puts "metal: [dict size $used_cells] cells reconnected, [dict size $touched_nets] nets touched by the patch"

set report [open $stem.nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $report $name }
close $report

# Routing
# The changed nets lose their wires, and the global router's ECO round routes them. The detailed
# router then runs over the whole block, as for the pause ECO.
source flow/eco_route.tcl
release_nets [dict values $touched_nets] {}
global_route -end_incremental -verbose

write_db $build/place.odb
