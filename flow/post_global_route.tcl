# ---------------------------------------------------------------------------
# post_global_route.tcl  Repair on global-route parasitics
# ---------------------------------------------------------------------------
# The stock repair after global routing (SKIP_INCREMENTAL_REPAIR = 0) bars
# the HB delay cells, and its hold repair took 20 minutes to stop 100 ps
# short on scan paths. The same steps run here with the delay cells freed.

estimate_parasitics -global_routing

# Slew and capacitance with margin: run 020 had 70 pins over the 320 ps
# slew limit at SS after extraction, most of them by 5 to 15%, and one
# output 0.06 fF over its capacitance limit
repair_design -slew_margin 20 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set ::leftover_parasitics -global_routing
source flow/hold_leftovers.tcl

# Delay cells shared with loads that do not need them, and delay cells on
# failing setup paths, as described in eco_hold_cells.tcl; then the
# estimates are made again and any endpoint left short of hold gets a
# delay cell of its own
source flow/eco_hold_cells.tcl
eco_unshare_hold_cells
eco_shrink_hold_cells
estimate_parasitics -global_routing
source flow/hold_leftovers.tcl
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source flow/stage_report.tcl
stage_report grt
