# ---------------------------------------------------------------------------
# balance_grt.tcl  Port registers balanced on global-route estimates
# ---------------------------------------------------------------------------
# Sourced at the end of the clock-tree stage (post_cts.tcl). The tree is
# built and balanced on placement estimates, which put its late branches
# far earlier than global routing does (clock_balance.tcl), so the block
# is routed globally here, leaf buffers are moved or delayed until their
# port registers lie within 20 ps of the mean at both corners, in up to
# eight rounds, and single registers then move to nearer leaves. The
# global-route stage routes again from scratch. Run here rather than at
# the global-route stage, since the resizer's repair_design stopped with
# EST-0104 (inconsistent parasitics state) after these edits there.

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
stage_report cts_grt
for {set round 0} {$round < 8} {incr round} {
  global_route -start_incremental
  set moved [balance_leaves 20.0 grt_leaves]
  set inserted 0
  if {$moved == 0} {
    set inserted [delay_leaves 20.0 grt_leaves]
    if {$inserted} {
      detailed_placement
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$moved == 0 && $inserted == 0} {
    break
  }
}
global_route -start_incremental
balance_registers grt_balance
global_route -end_incremental
estimate_parasitics -global_routing
stage_report cts_balanced
check_placement -verbose
