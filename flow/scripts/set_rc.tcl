source $::env(PLATFORM_DIR)/setRC.tcl

# the platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and M5
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of a grid that reaches them. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
