# M8 and M9: resistance from the extraction rules, capacitance as M7, since the platform has none
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Slice hops onto regular routing, for extraction
source $::env(TOP_FLOW_DIR)/hop_routing.tcl

# Threshold-voltage ECO on the setup paths nearest the limit
source $::env(TOP_FLOW_DIR)/eco_vt.tcl
