# ---------------------------------------------------------------------------
# clock_drift.tcl  Leaf arrivals at placement and at global-route estimates
# ---------------------------------------------------------------------------
# Run by 'make clock-drift' on the global-route database, one thread.
# Prints, for each clock's leaf nets, the mean slow-corner arrival of their
# registers from placement and from global-route estimates, the 31 that
# move most, and the buffers above the worst. With two threads the timer stopped in its input-delay seeding
# (ORD-2018) after the SDC was read again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(QUENDAR_SDC)
set_propagated_clock [all_clocks]
source flow/stage_report.tcl
set ports [port_registers]
proc leaf_table {} {
  set out {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set ck [$inst findITerm CLK]
      if {$ck eq "NULL"} continue
      dict lappend out [list $clock [[$ck getNet] getName]] [expr {[dict get $corners slow]*1e12}]
    }
  }
  return $out
}
estimate_parasitics -placement
set place [leaf_table]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set grt [leaf_table]
set rows {}
dict for {key times} $grt {
  set g [expr {[tcl::mathop::+ {*}$times]/[llength $times]}]
  set p [dict get $place $key]
  set p [expr {[tcl::mathop::+ {*}$p]/[llength $p]}]
  lappend rows [list [expr {$g-$p}] $key $p $g [llength $times]]
}
foreach clock {core_clk mesh_clk} {
  set all {}
  dict for {key times} $grt { if {[lindex $key 0] eq $clock} { lappend all {*}$times } }
  puts "$clock grt mean [format %.1f [expr {[tcl::mathop::+ {*}$all]/[llength $all]}]]"
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 30] {
  lassign $row d key p g n
  set net [[ord::get_db_block] findNet [lindex $key 1]]
  set drv [$net getFirstOutput]
  set where ""
  if {$drv ne "NULL"} {
    lassign [[$drv getInst] getLocation] x y
    set where "driver [[$drv getInst] getName] at [expr {$x/1000.0}] [expr {$y/1000.0}]"
  }
  puts [format "drift %+6.1f %s %s place %.1f grt %.1f, %d sinks, %s" $d {*}$key $p $g $n $where]
}
# the chain above the worst leaf
set worst [lindex [lsort -real -decreasing -index 0 $rows] 0]
set net [[ord::get_db_block] findNet [lindex [lindex $worst 1] 1]]
while {$net ne "NULL"} {
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} break
  set inst [$drv getInst]
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/[[$drv getMTerm] getName]]
  puts [format "  %s %s at %.1f %.1f, arrival %s" [$inst getName] [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [get_property $pin arrival_max_rise]]
  set in [$inst findITerm A]
  if {$in eq "NULL"} { set in [$inst findITerm CLK] }
  if {$in eq "NULL"} break
  set net [$in getNet]
}
