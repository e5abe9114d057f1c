# One level at one corner: its final database, the corner's views and the level's SPEF
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
read_db $::env(DB)
set block [ord::get_db_block]

# Cell views of the corner only
# With several corners loaded, write_timing_model gives every view the slow corner's delays.
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
    set stem $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    set files [glob -nocomplain $stem.lib $stem.lib.gz]
    if {[llength $files] != 1} { error "handoff: [llength $files] views for $stem" }
    read_liberty [lindex $files 0]
  }
}

# The SRAMs have only a typical view, used at every corner
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Every logic cell and macro needs a view, or its paths drop out of the timing unseen
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  set name [$master getName]
  if {[info exists checked($name)]} continue
  set checked($name) 1
  if {![llength [get_lib_cells -quiet */$name]]} { error "handoff: no $corner view of $name" }
}

# Parasitics, which must match the database net for net
tee -variable spef_log -quiet [list read_spef $::env(SPEF)]
set unmatched [regexp -all -line -inline {^\[WARNING STA-.*$} $spef_log]
if {[llength $unmatched]} {
  error "handoff: $::env(SPEF) does not match $::env(DB): [llength $unmatched] warnings, the first [lindex $unmatched 0]"
}
