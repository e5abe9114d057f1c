# Cell count and area of each unit, each synthesized alone the way flow/synth.tcl does the whole
yosys -import

set lib_dir $::env(LIB_DIR)
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL*} {list -dont_use $pattern}]]

set table [open $::env(SYNTH_REPORTS)/synth_units.txt w]
puts $table [format "%-16s %8s %10s %8s" unit cells "area um2" flops]
foreach unit $::env(SYNTH_UNITS) {
  design -reset
  foreach lib $cell_libs { read_liberty -lib $lib }
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
  read_slang --top $unit {*}$::env(SYNTH_FILES)
  synth -flatten -top $unit -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use_args
  setundef -zero
  abc -D 909 {*}$liberty_args {*}$dont_use_args
  opt_clean -purge
  tee -q -o $::env(SYNTH_REPORTS)/synth_unit_$unit.txt stat {*}$liberty_args
  set text [read [open $::env(SYNTH_REPORTS)/synth_unit_$unit.txt]]
  regexp {(\d+)\s+\S+\s+cells} $text -> cells
  regexp {Chip area for module '\\\S+': ([\d.]+)} $text -> area
  set flops 0
  foreach {match count} [regexp -all -inline {(\d+)\s+\S+\s+DFF\w*_ASAP7_75t_L} $text] { incr flops $count }
  puts $table [format "%-16s %8d %10.1f %8d" $unit $cells $area $flops]
}
close $table
