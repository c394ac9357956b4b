# ---------------------------------------------------------------------------
# parasitics_clock.tcl  Layer values fitted to the clock nets' extraction
# ---------------------------------------------------------------------------
# Per um of routed clock wire on run 027's routed database, as extraction
# gives it (run 030, clock-fit column): the clock nets run with the tree's
# wider spacing, so their capacitance per um lies 7 to 28% under the
# platform's values, and the routed resistance under the platform's on
# every layer. M3 and M7 carry little clock wire and take the signal
# nets' fit. Units as in the platform's setRC.tcl. Used by
# scripts/rc_compare.tcl (RC_CLOCK_LAYER_FILE) for the clock nets' part of
# a split estimate; the flow's own estimates keep the platform's values.
set_layer_rc -layer M2 -resistance 3.000E-02 -capacitance 1.322E-01
set_layer_rc -layer M3 -resistance 3.155E-02 -capacitance 1.427E-01
set_layer_rc -layer M4 -resistance 1.760E-02 -capacitance 1.505E-01
set_layer_rc -layer M5 -resistance 1.833E-02 -capacitance 1.433E-01
set_layer_rc -layer M6 -resistance 9.970E-03 -capacitance 1.603E-01
set_layer_rc -layer M7 -resistance 1.173E-02 -capacitance 1.867E-01
