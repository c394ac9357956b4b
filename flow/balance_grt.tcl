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
# balance on the long clock nets (run 022), so it balances once more on
# its own route (post_global_route.tcl).

# The flow passes the routing layers to the routing stages only: the
# tree stage of commit c55cb92 stopped here ("can't read
# ::env(MIN_ROUTING_LAYER)") when it first ran whole (run 025), since
# run 022 had run this step in a session of its own
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    set ::env($name) $::env(QUENDAR_$name)
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
# Long clock nets whose far end is slow get a buffer there first
# (clock_split.tcl), so that the balance sees the tree it will keep;
# CLOCK_SPLIT=0 on make's command line leaves it out. On run 026's
# placement this stage then ended with the core clock's port registers
# 106.1 ps off the mean against 168.7 ps without the split, and the
# global-route stage after it at -22.4 ps against +68.3 ps (run 026).
if {![info exists ::env(CLOCK_SPLIT)] || $::env(CLOCK_SPLIT) ne "0"} {
  source flow/clock_split.tcl
  split_round 200
}
stage_report cts_grt
balance_rounds grt
stage_report cts_balanced
check_placement -verbose
