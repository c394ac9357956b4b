# ---------------------------------------------------------------------------
# eco_vt_extract.tcl  Parasitics of the routed database for eco_vt.tcl
# ---------------------------------------------------------------------------
# In a session of its own: on run 023's routed database, reading the SDC
# after extract_parasitics in the same session stopped with ORD-2018 (a
# reference pin that is no pin), and passed in a session that read the
# written SPEF instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_vt.spef
