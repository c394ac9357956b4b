# ---------------------------------------------------------------------------
# post_final.tcl  Slack on extracted parasitics, each corner
# ---------------------------------------------------------------------------

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off the sign-off figure; each corner reads it here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

source flow/stage_report.tcl
stage_report final
