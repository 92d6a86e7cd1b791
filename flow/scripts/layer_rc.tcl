# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero and which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
