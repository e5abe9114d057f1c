# RVT views at both corners, for the cells that the repair stage slows for hold
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO_RVT_%s_nldm_211120 OA_RVT_%s_nldm_211120 SIMPLE_RVT_%s_nldm_211120 SEQ_RVT_%s_nldm_220123} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $tag].lib
  }
}
