# ---------------------------------------------------------------------------
# eco_route.tcl  Timing repair on the routed database
# ---------------------------------------------------------------------------
# Reads 5_route.odb with extracted parasitics, repairs setup and hold, and
# routes again only the nets whose pins were added, removed or moved. The
# result replaces 5_route.odb; 5_3_fillcell.odb keeps the routed database
# as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/stage_report.tcl

# Extracted parasitics reach the timer only through a SPEF, one a corner
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_extraction 5_4_eco_before
stage_report route

# Pins and places of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# Repair
# Not yet working on this database. With incremental global routing open,
# the resizer built its estimates from routes it had not loaded (RSZ-0074);
# without it, its unbuffer move crashed in the router's pin lookup
# (signal 11 in makeBufferedNetGroute). This version times on the SPEF
# alone and routes every net globally again after the repair; the routed
# wires leave no room to meet the congestion limit, which detailed routing
# does not need.
remove_fillers
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set ::leftover_parasitics none
source flow/hold_leftovers.tcl
detailed_placement
global_connect
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Wires of the changed nets are routed again
set changed 0
dict for {name terms} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco_route: $changed nets to route again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_route: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extraction 5_4_eco_after
stage_report eco

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
