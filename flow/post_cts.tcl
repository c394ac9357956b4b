# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks on the register tree, then timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Macro clock pins
# Each goes onto the leaf net, below its old net, whose driver is nearest.
# Only buffers are followed, so a macro never lands behind an inverter.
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
        if {[string match {BUF*} [$master getName]]} {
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

# Port registers near the mean arrival
# Port budgets count from the mean clock arrival, and sign-off holds each
# register on a port path to a few tens of ps of it. A register more than
# 25 ps off moves to a leaf net within 40 um, under the same clock gate and
# on the same side of every macro, whose sinks arrive nearer the mean. A leaf takes at most four of them,
# so that the added load does not make it late in turn.

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(QUENDAR_SDC)
source flow/stage_report.tcl

proc gate_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set port_registers [port_registers]

set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# A move must not take a clock wire across a macro, where M2 to M4 are
# blocked and M6 carries the mesh link
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_macro {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 1
    }
  }
  return 0
}

set moved 0
set taken {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  # Mean arrival, and the arrival of each leaf net, at the slow corner
  set sum 0.0
  set leaves {}
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    set sum [expr {$sum + $time}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict lappend leaves [[$inst findITerm CLK] getNet] $time
    }
  }
  set mean [expr {$sum / [dict size $pins]}]
  set leaf_times {}
  dict for {net times} $leaves {
    dict set leaf_times $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  dict for {pin corners} $pins {
    set offset [expr {[dict get $corners slow] - $mean}]
    set name [sta::get_full_name [$pin instance]]
    if {abs($offset) < 25e-12 || ![dict exists $port_registers $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set gate [gate_of $net]
    lassign [$inst getLocation] x y
    set best $net
    set best_offset [expr {abs($offset)}]
    dict for {leaf time} $leaf_times {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || [crosses_macro $x $y $leaf_x $leaf_y]} {
        continue
      }
      if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 4} {
        continue
      }
      if {abs($time - $mean) < $best_offset - 10e-12 && [gate_of $leaf] eq $gate} {
        set best $leaf
        set best_offset [expr {abs($time - $mean)}]
      }
    }
    if {$best ne $net} {
      $clock_pin disconnect
      $clock_pin connect $best
      dict incr taken $best
      incr moved
      puts [format "balance: %s from %.1f to %.1f ps off the %s mean, on %s" [$inst getName] \
        [expr {$offset * 1e12}] [expr {([dict get $leaf_times $best] - $mean) * 1e12}] $clock [$best getName]]
    }
  }
}
puts "balance: $moved port registers moved"

source flow/scan_reorder.tcl

# Timing repair against the tree
# Port budgets follow the built tree, so the constraints are read again.
# The platform bars the HB delay cells with every *xp* cell. They give
# hold repair four times the delay of a BUFx2 per site, so they are freed
# for this repair alone.
estimate_parasitics -placement
read_sdc $::env(QUENDAR_SDC)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
source flow/hold_leftovers.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts
