# Timing model of one level at one corner
source flow/handoff_load.tcl

# Functional constraints, from a copy without set_driving_cell and set_load. write_timing_model counts the
# clock port's driving cell into every arc, and an output's load into its arc at every load of the table.
# It applies neither the derates nor the clock uncertainty, so flow/handoff_flat.tcl times the ports with them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) -cell_name [$block getName] $::env(OUT)
