# Wire parasitics and routing layers, once a design is loaded
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

set_routing_layers -signal M2-M7 -clock M4-M7
