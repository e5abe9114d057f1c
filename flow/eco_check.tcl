# Design rules over the whole die, with every net regular, for the ECO's routing rounds
source flow/setup.tcl
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(OUT) -marker_name eco_check
puts "eco_check: [[$block findMarkerCategory eco_check] getMarkerCount] markers in $::env(DB)"
