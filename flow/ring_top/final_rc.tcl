# The platform gives M8 and M9 no resistance, so the drop analysis of the
# final report stops (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] .. lib port_nets.tcl]
