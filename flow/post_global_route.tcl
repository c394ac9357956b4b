# ---------------------------------------------------------------------------
# post_global_route.tcl  Slack and clocks at global route
# ---------------------------------------------------------------------------

source flow/stage_report.tcl
stage_report grt
