# Wire resistance and capacitance of the engine's layers
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, and the router and the drop
# analysis stop on them; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
