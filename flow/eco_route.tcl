# ---------------------------------------------------------------------------
# eco_route.tcl  Timing repair on the routed database
# ---------------------------------------------------------------------------
# Reads 5_route.odb with extracted parasitics, repairs setup, hold and
# slew, and routes again only the nets whose pins were added, removed,
# moved or given another master. The
# result replaces 5_route.odb; 5_3_fillcell.odb keeps the routed database
# as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/stage_report.tcl
source flow/eco_extraction.tcl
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
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# Detailed routing then works on the whole block, not only on the changed
# nets: on run 018's database with three threads its pin access took 24
# minutes and the first tenth of its first iteration 12 minutes (16.7 GB),
# about as long as routing from scratch, so the same edits also run after
# the hold repair of the clock-tree and global-route stages, where they
# cost no routing.
#
# Repair by netlist edits checked on the timer, without the resizer's
# repair: with incremental global routing open it built its estimates from
# routes it had not loaded (RSZ-0074), and without it its unbuffer move
# crashed in the router's pin lookup (signal 11 in makeBufferedNetGroute).
# The edits are described in eco_hold_cells.tcl. Then the endpoints still
# short of hold get a delay cell each, and cells are legalized with every
# unchanged cell held in place.
source flow/eco_hold_cells.tcl
remove_fillers
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
eco_unshare_hold_cells
eco_shrink_hold_cells
eco_upsize_slew
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set ::leftover_parasitics none
source flow/hold_leftovers.tcl

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_touched [$inst getName]]
      && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
stage_report eco_placed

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
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

source flow/port_net_names.tcl
rename_port_nets

read_extraction 5_4_eco_after
stage_report eco

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
