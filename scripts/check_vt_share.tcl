# SLVT share of the cells in a gemv_engine database
set limit_pct 25.0

set path $::env(DB)
if {![file exists $path]} {
  puts "VT FAIL no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]

# Logic cells by Vt. Macros, taps, fillers and decaps are not counted.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr left_out
    continue
  }
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts RVT
  } else {
    puts "VT FAIL no Vt known for cell [$inst getName] ($name)"
    exit 1
  }
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$total == 0} {
  puts "VT FAIL no logic cells in $path"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set summary [format "SLVT is %.1f%% of %d cells (%d SLVT, %d LVT, %d RVT, %d macros and physical cells not counted), limit %.0f%%" \
  $share $total [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $left_out $limit_pct]
if {$share > $limit_pct} {
  puts "VT FAIL $summary"
  exit 1
}
puts "VT PASS $summary"
