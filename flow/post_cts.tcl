# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks on the register tree, then timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Macro clock pins
# Each goes onto the leaf net, below its old net, whose driver is nearest.
proc leaf_nets {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      set has_sinks 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          set has_sinks 1
        }
      }
      if {$has_sinks} {
        lappend leaves $current
      }
    }
    set front $next
  }
  return $leaves
}

dict for {inst_name net_name} $::macro_clock_nets {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set old_net [$block findNet $net_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best $old_net
  set best_distance inf
  foreach leaf [leaf_nets $old_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin connect $best
  puts "post_cts: $inst_name clk on [$best getName]"
}

# Timing repair against the tree
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(QUENDAR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
