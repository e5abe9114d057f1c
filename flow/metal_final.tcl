# Final database of the metal fix: the routed base with its fill, as the router left it
source flow/setup.tcl
read_db $build/route.odb
source flow/rc.tcl
set block [ord::get_db_block]

check_placement -verbose
set file [open $build/reports/metal_fix.cells.txt]
set base_cells [string trim [read $file]]
close $file
if {[llength [$block getInsts]] != $base_cells} { error "metal: [llength [$block getInsts]] cells against the base's $base_cells" }

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
