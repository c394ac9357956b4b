# ---------------------------------------------------------------------------
# parasitics.tcl  Layer and wire RC for estimates and grid analysis
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's values stay on M2 to M7. Fitted to run 027's extraction
# (run 030), the clock nets' capacitance put the global-route stage's mean
# clock arrivals within 4 and 8 ps of the routed database in run 031, but
# the stage then read setup at +0.2 ps where the routed database read
# -142.8 ps before the Vt swaps: with those values signal nets read 10%
# low in capacitance, and the worst class (u_sweep_seq into the post
# banks' wd_in, fanout 49) gained 89 ps of cell delay and 51 ps of wire.
# With the platform's values run 027 lost 27 ps between the two stages on
# the same class.

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are routed on M5 and above, at about 19 ohm/um against the default 51
set_wire_rc -clock -layer M5
