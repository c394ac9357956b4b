# ---------------------------------------------------------------------------
# eco_detail_route.tcl  Detailed routing after the routed-database repair
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# Nothing was mended when eco_repair.tcl wrote no database for routing
if {![file exists $::env(RESULTS_DIR)/5_4_eco_grt.odb]} {
  puts "eco_detail_route: nothing to route"
  exit
}
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "eco_detail_route: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source flow/port_net_names.tcl
rename_port_nets

source flow/stage_report.tcl
source flow/eco_extraction.tcl
read_extraction 5_4_eco_after
stage_report eco
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
