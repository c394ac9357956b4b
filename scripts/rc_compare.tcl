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
# From the global route that the database keeps (RC_FROM_GUIDES=1): its
# guides turned back into segments (route_segments.tcl), which gave
# run 027's global-route stage its own slack to 0.1 ps. Otherwise the
# block is routed globally afresh as the flow's global-route step does,
# pin access first; on run 032's database such a route read setup
# -140.6 ps where the stage itself had read -30.4 ps.
if {$::env(RC_STAGE) eq "grt"} {
  load_design $::env(RC_DB) $::env(RC_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  if {[info exists ::env(RC_LAYER_FILE)]} {
    source $::env(RC_LAYER_FILE)
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  if {[info exists ::env(RC_FROM_GUIDES)] && $::env(RC_FROM_GUIDES) eq "1"} {
    source scripts/route_segments.tcl
    set bare [write_route_segments $out_dir/grt.segments]
    if {$bare > 0} {
      error "rc_compare: $bare nets with a driver and a load have no global-route guide"
    }
    grt::read_segments $out_dir/grt.segments
  } else {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  estimate_parasitics -global_routing -spef_file $out_dir/grt.spef
  write_guides $out_dir/grt.guide
  write_clock_nets $out_dir/clock_nets.txt
  # Split estimate (RC_CLOCK_LAYER_FILE): the clock nets with layer values
  # of their own, the signal nets with the others. read_spef replaces
  # every net's parasitics of its corner, so each corner reads one SPEF
  # that holds the signal nets' estimate and the clock nets' sections of
  # the second estimate (spef_merge.py).
  if {[info exists ::env(RC_CLOCK_LAYER_FILE)]} {
    source $::env(RC_CLOCK_LAYER_FILE)
    estimate_parasitics -global_routing -spef_file $out_dir/grt_clock.spef
    foreach corner {slow fast} {
      exec python3 scripts/spef_merge.py $out_dir/grt_$corner.spef \
        $out_dir/grt_clock_$corner.spef $out_dir/clock_nets.txt \
        $out_dir/grt_split_$corner.spef >@ stdout
      read_spef -corner $corner $out_dir/grt_split_$corner.spef
    }
  }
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
