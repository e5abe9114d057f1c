# Kit views, corners and tool settings shared by every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
set build    $::env(BUILD)

set_thread_count 8

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# Corners: setup at SS, hold at SS and FF
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib
    }
  }

  # RVT buffers only model the drivers outside the block
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib

  # The SRAMs have only a typical view, used at both corners
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Cells kept out of the netlist. SLVT waits until a repair needs it, and RVT only models the drivers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* *_ASAP7_75t_R *_ASAP7_75t_SL}
