# ---------------------------------------------------------------------------
# rc_compare.tcl  Global-route estimates against extraction, net by net
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set out_dir $::env(RC_DIR)
file mkdir $out_dir

proc write_clock_nets {file_name} {
  set out [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [$net getName]
    }
  }
  close $out
}

# Global-route estimates
# The routed database keeps the flow's guides, but estimates cannot be made
# from guides read back (GRT-0008), so the block is routed globally afresh
# as the flow's global-route step does, pin access first.
if {$::env(RC_STAGE) eq "grt"} {
  load_design $::env(RC_DB) $::env(RC_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  if {[info exists ::env(RC_LAYER_FILE)]} {
    source $::env(RC_LAYER_FILE)
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing -spef_file $out_dir/grt.spef
  write_guides $out_dir/grt.guide
  write_clock_nets $out_dir/clock_nets.txt
  set ::clock_tree_built 1
  read_sdc $::env(RC_MODE_SDC)
  source flow/stage_report.tcl
  stage_report rc_grt
}

# Extraction
# With the platform's rules, as sign-off extracts. The SPEF is read in a
# session of its own, since the constraints are read after it, and once
# for each corner: read once, it reaches only the corner loaded first.
if {$::env(RC_STAGE) eq "extract"} {
  load_design $::env(RC_DB) $::env(RC_SDC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/routed.spef
}

if {$::env(RC_STAGE) eq "routed"} {
  load_design $::env(RC_DB) $::env(RC_SDC)
  read_spef -corner slow $out_dir/routed.spef
  read_spef -corner fast $out_dir/routed.spef
  set ::clock_tree_built 1
  read_sdc $::env(RC_MODE_SDC)
  source flow/stage_report.tcl
  stage_report rc_routed
}
