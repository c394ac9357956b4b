# ---------------------------------------------------------------------------
# balance_grt.tcl  Port registers balanced on global-route estimates
# ---------------------------------------------------------------------------
# Sourced at the end of the clock-tree stage (post_cts.tcl). The tree is
# built and balanced on placement estimates, which put its late branches
# far earlier than global routing does (clock_balance.tcl), so the block
# is routed globally here, leaf buffers are moved or delayed until their
# port registers lie within 20 ps of the mean at both corners, in up to
# eight rounds, and single registers then move to nearer leaves. The
# global-route stage routes again from scratch, which undoes part of the
# balance on the long clock nets (run 022); with GRT_BALANCE=1 it balances
# once more on its own route (post_global_route.tcl).

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
stage_report cts_grt
balance_rounds grt
stage_report cts_balanced
check_placement -verbose
