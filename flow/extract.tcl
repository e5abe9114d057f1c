# Parasitics of a routed database, written as SPEF
source flow/setup.tcl
read_db $::env(DB)
source flow/rc.tcl

# The kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
