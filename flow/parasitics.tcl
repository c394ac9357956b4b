# ---------------------------------------------------------------------------
# parasitics.tcl  Layer and wire RC for estimates and grid analysis
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are routed on M5 and above, at about 19 ohm/um against the default 51
set_wire_rc -clock -layer M5
