source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 by the tree's layer range, far below the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M5

# M8 and M9 carry only power; the platform gives them no resistance, which stops the flow's
# own drop analysis. Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
