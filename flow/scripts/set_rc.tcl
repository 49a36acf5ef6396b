source $::env(PLATFORM_DIR)/setRC.tcl

# the platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and M5
set_wire_rc -clock -layer M5
