# ---------------------------------------------------------------------------
# report_place.tcl  Cells, area, Vt mix and slack after placement
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with REPORT_DB and REPORT_SDC set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set cells 0
set flops 0
set area 0.0
set by_class {}
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {^([A-Za-z]+[0-9]*)} $name -> kind
  dict incr by_class $kind
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr by_vt $vt
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
}

puts [format "cells %d, flops %d, standard cell area %.1f um2" $cells $flops $area]
dict for {vt count} $by_vt {
  puts [format "  Vt %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
  puts [format "  %-12s %6d" $kind $count]
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# ---------------------------------------------------------------------------
# Slack at the slow corner
# ---------------------------------------------------------------------------

foreach clock {core_clk mesh_clk reg_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $paths]} {
    puts [format "worst setup slack %-8s %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
report_tns
report_wns
foreach {clock count} {core_clk 3 mesh_clk 1 reg_clk 1} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count $count \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
