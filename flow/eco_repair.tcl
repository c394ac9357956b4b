# ---------------------------------------------------------------------------
# eco_repair.tcl  Slew and port buffers on the routed database
# ---------------------------------------------------------------------------
# Run 040's routed database broke two electrical rules that the estimates
# of the global-route stage did not show: a BUFx10 in the post unit drives
# 50 NAND2 inputs over 45 um, and its far loads read 313 to 335 ps of slew
# on extraction against the 320 ps limit; and scan_in[15] drove the
# first flop of its chain with no buffer from placement on. Both are
# mended here on extracted parasitics. Only new cells move; detailed
# routing follows in eco_detail_route.tcl.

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

# Far loads over the slew limit get a buffer of their own at their
# centre, which repair_design, judging new wiring on placement estimates,
# does not do for net10041 of run 040.
source flow/eco_hold_cells.tcl
set split_slew 288.0
set split_nets {}
foreach name [eco_slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    dict set split_nets [get_full_name $net] $net
  }
}
set split 0
dict for {net_name net} $split_nets {
  set loads {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $split_slew} {
      lappend loads $pin
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $loads] / $dbu}]
  set y [expr {$y / [llength $loads] / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
  puts [format "eco_repair: %s, %d loads over %.0f ps, eco_slew_buffer_%d at (%.1f, %.1f)" \
    $net_name [llength $loads] $split_slew $split $x $y]
  incr split
}

# No repair_design here: on run 040's extraction it put wire16178 on a
# mesh link net and resized u_syn_array/_2486_, both judged on placement
# estimates, and after routing they read 712 and 372 ps of slew and
# mesh_clk setup -170.7 ps.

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
