# ---------------------------------------------------------------------------
# parasitics.tcl  Layer and wire RC for estimates and grid analysis
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers fitted to extraction
# scripts/rc_compare.py compared the global-route estimates of run 027's
# block with its extraction, net by net (run 030). With the platform's
# values the estimates of clock nets read 22% high in capacitance and 23%
# in resistance, and the mean clock arrivals at SS 51 ps (core_clk) and
# 62 ps (mesh_clk) late. The resistances below are the extracted ones per
# um of routed wire. The capacitances are those fitted to the clock nets,
# whose extracted capacitance per um lies 10 to 25% below that of signal
# nets on the same layers. With them the mean arrivals came within 14 ps
# (core_clk) and 6 ps (mesh_clk) of extraction, while signal nets read 10%
# low in capacitance in sum. Fitted to signal nets instead, the arrivals
# stayed 40 and 56 ps late.
set_layer_rc -layer M2 -resistance 3.000E-02 -capacitance 1.322E-01
set_layer_rc -layer M3 -resistance 3.155E-02 -capacitance 1.427E-01
set_layer_rc -layer M4 -resistance 1.760E-02 -capacitance 1.505E-01
set_layer_rc -layer M5 -resistance 1.833E-02 -capacitance 1.433E-01
set_layer_rc -layer M6 -resistance 9.970E-03 -capacitance 1.603E-01
set_layer_rc -layer M7 -resistance 1.173E-02 -capacitance 1.867E-01

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are routed on M5 and above, at about 18 ohm/um against the default 51
set_wire_rc -clock -layer M5
