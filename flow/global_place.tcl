# Timing-driven global placement, then the scan chains by location
source flow/setup.tcl
read_db $build/floorplan.odb
source flow/rc.tcl

set ::scan_free 1
read_sdc constraints/gemv_engine_func.sdc
set_dont_use $dont_use_cells

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

source flow/eco_room.tcl

source flow/spare_cells.tcl

source flow/scan_stitch.tcl

# Buffers kept from the timing-driven passes need their supplies
global_connect

write_db $build/global_place.odb
