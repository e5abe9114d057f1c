# Yosys synthesis of gemv_engine: flat, LVT at the slow corner
yosys -import

set top      gemv_engine
set lib_dir  $::env(LIB_DIR)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)

set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Thin cells congest M1, and DFFHQx4 and the low-phase flops have no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Cells and macros as black boxes
foreach lib $cell_libs { read_liberty -lib $lib }
read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

read_slang --top $top {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Generic synthesis with fast carry chains
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Clock gates from register enables. SE is tied low here and joined to scan_en at the floorplan.
# The result buffer's data registers load on r_ready, which arrives 500 ps into the cycle. A clock
# gate's enable is timed against its own clock, about 90 ps ahead of the registers, and the gate in
# front of r_data missed setup by 19.2 ps at SS (signoff-2). Those registers keep a mux instead.
dffunmap -ce-only w:r_data w:result_buffer.data_second %u %ci1:+\[Q\]
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Registers keep their RTL names, which keeps equivalence quick
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
abc -D 909 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out
