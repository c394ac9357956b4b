# ---------------------------------------------------------------------------
# post_global_route.tcl  Repair on global-route parasitics
# ---------------------------------------------------------------------------
# The stock repair after global routing (SKIP_INCREMENTAL_REPAIR = 0) bars
# the HB delay cells, and its hold repair took 20 minutes to stop 100 ps
# short on scan paths. The same steps run here with the delay cells freed.

estimate_parasitics -global_routing

# Port registers balanced again on this global route, which repair and
# detailed routing follow (clock_balance.tcl). The tree stage balanced
# them on a global route of its own, but the route made afresh here
# differs on the long clock nets: in run 022 the port registers went from
# 29.6 ps (core_clk) and 28.0 ps (mesh_clk) off the mean at the end of the
# tree stage to 62.4 and 80.4 ps at the end of this stage, the mesh
# clock's leaves by the west edge by some 50 ps. After the balance's
# database edits the resizer's commands stop with EST-0104 (inconsistent
# parasitics state) until the estimates are made from placement and then
# from the global route again.
#
# On run 022's tree, this stage ended with the port registers at most
# 29.5 ps (core_clk) and 32.6 ps (mesh_clk) off the mean at the slow
# corner, and the routed, extracted database of run 023 at 26.5 and
# 37.0 ps, within sign-off's 45.5 and 50 ps (run 022, without this
# balance: 55.1 and 67.9 ps). GRT_BALANCE=0 on make's command line leaves
# it out.
source flow/stage_report.tcl
if {![info exists ::env(GRT_BALANCE)] || $::env(GRT_BALANCE) ne "0"} {
  source flow/clock_balance.tcl
  source flow/clock_steps.tcl
  # Long clock nets with a slow far end (balance_grt.tcl)
  if {![info exists ::env(CLOCK_SPLIT)] || $::env(CLOCK_SPLIT) ne "0"} {
    source flow/clock_split.tcl
    split_round 200
  }
  set ::port_registers [port_registers]
  # Inputs stepped up past buffers that only delay late port registers,
  # clock gates first (bypass_buffers)
  foreach kind {gates leaves} {
    global_route -start_incremental
    bypass_buffers $kind 20.0 grt_bypass
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  balance_rounds grt
  # Registers far from their leaf's buffer (gather_stragglers)
  global_route -start_incremental
  gather_stragglers 25.0 grt_stragglers
  global_route -end_incremental
  estimate_parasitics -global_routing
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  stage_report grt_balanced
  # The tree's buffers and clock gates stay in place until the final
  # balance (hold_clock_cells in clock_steps.tcl)
  hold_clock_cells FIRM
}

# Port registers off the mean between the later steps (arrival_probe)
proc grt_probe {tag} {
  if {[info commands arrival_probe] ne "" && [info exists ::port_registers]} {
    arrival_probe $tag
  }
}

# Port budgets count from the register nearest its clock's mean arrival,
# which the SDC chooses on the tree it finds; it is read again on this
# route. The tree stage's choice (g_lane[0].u_lane/product_s3[0][21])
# stayed in run 022's database to the end, where sign-off chose
# u_regs/pre_decay[71]: sign-off read hold at SS -3.3 ps from scan_in[5],
# and the flow's final report no hold under +23.8 ps at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(QUENDAR_SDC)

# Registers that launch near-failing paths with room at their inputs get
# an earlier clock (advance_registers.tcl), judged with the port budgets
# counted from the mean on this route, inside an incremental route
# so that the new clock nets are routed; ADVANCE=0 on make's command line
# leaves it out
if {![info exists ::env(ADVANCE)] || $::env(ADVANCE) ne "0"} {
  if {![info exists ::port_registers]} {
    source flow/clock_balance.tcl
    set ::port_registers [port_registers]
  }
  source flow/advance_registers.tcl
  global_route -start_incremental
  set advanced [advance_registers advance]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_advance.rpt
  # After database edits, estimates from the global route alone stop the
  # resizer with EST-0104 (run 033's first try of this step)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {$advanced > 0} {
    stage_report grt_advanced
  }
}
grt_probe grt_probe_advance

# Slew and capacitance with margin: run 020 had 70 pins over the 320 ps
# slew limit at SS after extraction, most of them by 5 to 15%, and one
# output 0.06 fF over its capacitance limit. With a capacitance margin of
# 10%, run 024 still ended with u_post_unit/_14496_/Y at 23.25 fF against
# 23.04 after extraction, so the estimate on that net was at least 11%
# low; the margin is 25%.
set ::grt_cap_margin 25
repair_design -slew_margin 20 -cap_margin $::grt_cap_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing

# Far loads of long nets of high fanout (far_loads.tcl), ahead of setup
# repair so that it works on the split nets
source flow/far_loads.tcl
far_load_round grt_far
grt_probe grt_probe_repair_design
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
# The removals above are database edits outside an incremental route,
# after which the estimates from the global route alone stop with
# EST-0104 (run 026's tree, nine delay cells removed)
estimate_parasitics -placement
estimate_parasitics -global_routing
source flow/hold_leftovers.tcl

# Hold margin on the mesh link's scan hops (scan_hop_hold.tcl)
estimate_parasitics -placement
estimate_parasitics -global_routing
source flow/scan_hop_hold.tcl
grt_probe grt_probe_hold

# Slew and capacitance once more: setup repair removes buffers without
# regard to the slew it leaves. In run 022 it removed place10960 from a
# 208 um net along the mesh link's row, and its BUFx3 then drove the
# link flop w_out[72] directly: 736 ps at the D pin at SS against the
# 320 ps limit, the worst slew of the block. In run 024's global-route
# stage this repair found 10 nets over the limit and put in 15 buffers.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin $::grt_cap_margin -verbose
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# Far loads once more, after setup repair, with a slew repair for the
# new nets, and a buffer for any port still bare (port_buffers.tcl)
source flow/port_buffers.tcl
far_load_round grt_far_late
global_route -start_incremental
port_buffers grt_port_buffer
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_buffers.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin $::grt_cap_margin -verbose
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_far_loads.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
far_load_report grt_far_loads 12

# The balance once more, on the route that detailed routing follows, and
# hold repair for the registers whose clock it moved; then the tree's
# cells are set free for the later stages
if {[info exists ::held_clock_cells]} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  grt_probe grt_probe_repaired
  balance_rounds grt_final
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set ::leftover_parasitics -global_routing
  source flow/hold_leftovers.tcl
  global_route -start_incremental
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final_balance.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  hold_clock_cells PLACED
}

source flow/port_net_names.tcl
rename_port_nets

source flow/stage_report.tcl
stage_report grt
