# =============================================================================
# wire_rc.tcl : layer parasitics, clock wires estimated on M5
# =============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 19 ohm/um. Estimating on M5 keeps the tree and hold
# repair from sizing against a clock that is slower than the routed one.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis on a grid that uses them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
