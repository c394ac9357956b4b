# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks on the register tree, then timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Leaf nets
# The leaves below a net are found by following buffers only, so a macro
# or a register never lands behind an inverter. A leaf net drives sinks
# and no buffer: the tree builder leaves a register or two on nets that
# also drive a level of buffers, where the wire is long and the slew high
# (run 019: 377 ps at TT on a register on a fifth-level net of
# sweep_clk), and such nets are not used.
proc buffer_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc leaf_nets {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      set has_sinks 0
      set has_buffers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match {BUF*} [$master getName]]} {
          set has_buffers 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          set has_sinks 1
        }
      }
      if {$has_sinks && !$has_buffers} {
        lappend leaves $current
      }
    }
    set front $next
  }
  return $leaves
}

proc nearest_leaf {net x y} {
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Registers on nets that also drive buffers move to the nearest leaf net
# below them
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [buffer_loads $net] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set leaf [nearest_leaf $net $x $y]
    if {$leaf eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    incr lifted
    puts "post_cts: [$inst getName] from [$net getName] to [$leaf getName]"
  }
}
puts "post_cts: $lifted registers moved off buffer-driving clock nets"

# Each macro clock pin gets a buffer of its own, driven by the net that
# drives the nearest leaf's buffer, so that it arrives with that leaf's
# registers without loading them. A macro's clock pin is 25 fF against
# about 0.5 fF for a flop; hung on a shared leaf, it made that leaf's
# registers late (run 019: a leaf of sweep_clk carrying bank 5's clock
# pin arrived 109 ps after the mean, past sign-off's port-register bar).
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
dict for {inst_name net_name} $::macro_clock_nets {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set old_net [$block findNet $net_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set leaf [nearest_leaf $old_net $pin_x $pin_y]
  if {$leaf eq ""} {
    $clock_pin connect $old_net
    puts "post_cts: $inst_name clk on [$old_net getName], no leaf below it"
    continue
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr macro_count
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$macro_count]
  set net [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts "post_cts: $inst_name clk on [$buffer getName], driven by [$parent getName] beside [$leaf_buffer getName]"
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

set ::port_registers [port_registers]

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

# Late leaves
# A leaf net whose sinks arrive over 35 ps after the mean and which clocks
# a port register hangs its buffer one level higher, on the net that
# drives its parent buffer, when that net's driver is within 60 um and no
# macro lies between. At the tree of run 016's flow two leaves of
# core_clk_regs (the load port's request_wdata registers) and one of
# sweep_clk stood 47 to 56 ps late, past sign-off's bar of 45.5 ps, with
# no earlier leaf within reach of their registers.
set lifted_leaves 0
set lift_reach [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
# {mean, {leaf net {arrivals}}, {leaf net with a port register 1}} of one
# clock's registers at the slow corner
proc leaf_arrivals {pins} {
  set sum 0.0
  set leaves {}
  set has_port {}
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    set sum [expr {$sum + $time}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      dict lappend leaves $net $time
      if {[dict exists $::port_registers [sta::get_full_name [$pin instance]]]} {
        dict set has_port $net 1
      }
    }
  }
  return [list [expr {$sum / [dict size $pins]}] $leaves $has_port]
}

dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  lassign [leaf_arrivals $pins] mean leaves has_port
  dict for {net times} $leaves {
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$time - $mean < 35e-12 || ![dict exists $has_port $net] || [buffer_loads $net] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set parent [$input getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      continue
    }
    set grand [[[$parent_driver getInst] findITerm A] getNet]
    set grand_driver [$grand getFirstOutput]
    if {$grand_driver eq "NULL"} {
      continue
    }
    lassign [$input getAvgXY] found x y
    lassign [$grand_driver getAvgXY] found gx gy
    if {abs($gx - $x) + abs($gy - $y) > $lift_reach || [crosses_macro $x $y $gx $gy]} {
      puts "leaf: [$net getName] [format %+.1f [expr {($time - $mean) * 1e12}]] ps, [$grand getName] out of reach"
      continue
    }
    $input disconnect
    $input connect $grand
    incr lifted_leaves
    puts "leaf: [$net getName] [format %+.1f [expr {($time - $mean) * 1e12}]] ps off the $clock mean, its buffer now on [$grand getName]"
  }
}
puts "leaf: $lifted_leaves late leaves lifted a level"
estimate_parasitics -placement

set moved 0
set taken {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  # Mean arrival, and the arrival of each leaf net, at the slow corner
  lassign [leaf_arrivals $pins] mean leaves
  set leaf_times {}
  dict for {net times} $leaves {
    if {[buffer_loads $net] == 0} {
      dict set leaf_times $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }

  dict for {pin corners} $pins {
    set offset [expr {[dict get $corners slow] - $mean}]
    set name [sta::get_full_name [$pin instance]]
    if {abs($offset) < 25e-12 || ![dict exists $::port_registers $name]} {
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
source flow/eco_hold_cells.tcl
eco_unshare_hold_cells
eco_shrink_hold_cells
estimate_parasitics -placement
source flow/hold_leftovers.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts
