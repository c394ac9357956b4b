# ---------------------------------------------------------------------------
# eco_repair.tcl  Slew and port buffers on the routed database
# ---------------------------------------------------------------------------
# Run 040's routed database broke two electrical rules that the estimates
# of the global-route stage did not show: a BUFx10 in the post unit drives
# 50 NAND2 inputs over 45 um, and its far loads read 313 to 335 ps of slew
# on extraction against the 320 ps limit; and setup repair at that stage
# took out the input buffer of scan_in[15], which then drove a scan flop
# directly. Both are mended here on extracted parasitics. Only new and
# resized cells move; detailed routing follows in eco_detail_route.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/stage_report.tcl
source flow/eco_extraction.tcl
read_extraction 5_4_eco_before
stage_report eco_before

# Cells before the repair
file delete -force $::env(RESULTS_DIR)/5_4_eco_grt.odb
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Ports with no buffer between them and logic
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match {BUF*} [$master getName]]
        && ![string match {HB*} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  puts "eco_repair: [$bterm getName] meets logic, eco_port_buffer_$port_buffers put in"
  incr port_buffers
}

# Slew on the extraction
repair_design -slew_margin 5 -verbose

# Cells put in or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set touched $name 1
  }
}
puts "eco_repair: [dict size $touched] cells put in or resized"

if {[dict size $touched] > 0} {
  # Legalize the touched cells only
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Every signal wire goes, and the guides of the incremental route stay:
  # a detailed route over the old wires re-assigned tracks to every net
  # and stood at 1.4 million violations halfway through its first
  # iteration (run 040's first try of this stage). It runs in a session
  # of its own (eco_detail_route.tcl), as the route stage does.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_repair: wires of $destroyed nets taken out for detailed routing"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
  exit
}

global_route -end_incremental
read_extraction 5_4_eco_after
stage_report eco

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
