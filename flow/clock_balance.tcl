# ---------------------------------------------------------------------------
# clock_balance.tcl  Port registers near the mean clock arrival
# ---------------------------------------------------------------------------
# Procedures shared by the clock-tree stage (post_cts.tcl) and the
# global-route stage (post_global_route.tcl). Port budgets count from the
# mean clock arrival of a clock's registers, and sign-off holds each
# register on a port path to 5% of the period from that mean at every
# corner (45.5 ps on core_clk, 50 ps on mesh_clk).
#
# The tree builder balances on placement estimates. On run 020's routed
# and extracted database the latest port registers sat on leaves whose
# buffers stood 50 to 100 um from the buffer driving them (the load
# port's core_clk_regs leaves at +97 to +100 ps, mesh_clk leaves by the
# south edge at +87 to +89 ps, two sweep_clk leaves at +112 ps), and
# the same leaves were already late at global route (+112.5 ps) while
# the tree stage had put them within 53 ps. balance_leaves therefore
# runs again on global-route estimates: a leaf buffer whose port
# registers stand too far off the mean takes its input from another net
# of the same clock gate, at the load pin nearest to it, whose arrival
# brings them nearest the mean at both corners.

if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Number of buffer inputs on a net
proc buffer_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Leaf nets below a net
# The leaves below a net are found by following buffers only, so a macro
# or a register never lands behind an inverter. A leaf net drives sinks
# and no buffer: the tree builder leaves a register or two on nets that
# also drive a level of buffers, where the wire is long and the slew high
# (run 019: 377 ps at TT on a register on a fifth-level net of
# sweep_clk), and such nets are not used.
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

# The clock gate (or clock port) above a net, through buffers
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

# A move must not take a clock wire across a macro, where M2 to M4 are
# blocked and M6 carries the mesh link
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set ::macro_boxes [macro_boxes]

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

# Port registers more than 25 ps off the mean at the slow corner move to a
# leaf net within 40 um, under the same clock gate and on the same side of
# every macro, whose sinks arrive nearer the mean. A leaf takes at most
# four of them, so that the added load does not make it late in turn.
proc balance_registers {tag} {
  set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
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
        puts [format "%s: %s from %.1f to %.1f ps off the %s mean, on %s" $tag [$inst getName] \
          [expr {$offset * 1e12}] [expr {([dict get $leaf_times $best] - $mean) * 1e12}] $clock [$best getName]]
      }
    }
  }
  puts "$tag: $moved port registers moved"
  return $moved
}

# Clock arrival at a pin of the tree, {corner seconds}, midway between
# early and late, as the registers' arrivals are counted
proc tree_pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {[dict size $found] != 1} {
    return {}
  }
  return [lindex [dict values $found] 0]
}

# The buffer that drives a leaf net, or "" where the net is driven by
# another cell or also drives buffers
proc leaf_buffer {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [buffer_loads $leaf] > 0} {
    return ""
  }
  return [$driver getInst]
}

# A clock buffer of its own (BUFx12, LVT) named clkbuf_<suffix> at x y,
# driven by a net of the tree, driving a new clock net clknet_<suffix>;
# returns {buffer net}. Legalization comes later in the stage.
proc own_clock_buffer {suffix driver_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$suffix]
  set net [odb::dbNet_create $block clknet_$suffix]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# The net that drives the buffer above a clock buffer: two levels up the
# tree from the net that the buffer drives, or "" where the buffer above
# is no buffer or that net has no driver
proc net_two_up {buffer} {
  set parent [[$buffer findITerm A] getNet]
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    return ""
  }
  set grand [[[$parent_driver getInst] findITerm A] getNet]
  if {[$grand getFirstOutput] eq "NULL"} {
    return ""
  }
  return $grand
}

# Offsets from the mean of each leaf's port registers, in ps:
# {leaf net {corner {min max}}}
proc leaf_port_offsets {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaf_offsets {}
  dict for {clock pins} $latencies {
    foreach corner {slow fast} {
      set sum 0.0
      dict for {pin corners} $pins {
        set sum [expr {$sum + [dict get $corners $corner]}]
      }
      set mean($corner) [expr {$sum / [dict size $pins]}]
    }
    dict for {pin corners} $pins {
      if {![dict exists $::port_registers [sta::get_full_name [$pin instance]]]} {
        continue
      }
      set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set leaf [$clock_pin getNet]
      foreach corner {slow fast} {
        set offset [expr {([dict get $corners $corner] - $mean($corner)) * 1e12}]
        if {[dict exists $leaf_offsets $leaf $corner]} {
          lassign [dict get $leaf_offsets $leaf $corner] low high
          dict set leaf_offsets $leaf $corner [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        } else {
          dict set leaf_offsets $leaf $corner [list $offset $offset]
        }
      }
    }
  }

  return $leaf_offsets
}

# Leaf buffers whose port registers stand more than threshold ps off the
# mean at either corner take their input from the net of the same clock
# gate that brings the registers' worst offset within threshold and
# nearest zero, at that net's load pin nearest to the leaf buffer, within
# 60 um. The estimate adds the new wire at 0.25 ps/um (slow) and 0.15
# ps/um (fast), about what a net of 50 um on M4 to M6 added at global
# route. A net may cross a macro here, since clock nets route on M4 and
# above: with the macro rule of the tree stage, four leaves of
# core_clk_regs in the north-west corner stayed 57 to 60 ps late at
# global route with no net within reach. Each leaf moves once, and a net
# takes at most two new loads a round: when any leaf could move again
# and any net take more, the rounds did not settle (run 022's first
# trial: 15 to 24 leaves moved in each of eight rounds, and the mesh
# clock's worst went from 30.0 to 76.9 ps). Returns the number of leaves
# moved.
set ::balance_moved {}
proc balance_leaves {threshold tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {60 * $dbu}]
  set leaf_offsets [leaf_port_offsets]

  # Candidate nets: clock nets that drive only buffers and clock gates,
  # each load pin with its place and arrival
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set only_tree 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend loads $iterm
      } elseif {![string match INV* $master]} {
        set only_tree 0
        break
      }
    }
    if {!$only_tree || [llength $loads] == 0} {
      continue
    }
    set pins {}
    foreach iterm $loads {
      set arrival [tree_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $arrival] == 0} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $arrival]
    }
    if {[llength $pins]} {
      dict lappend candidates [gate_of $net] [list $net $pins]
    }
  }

  set moved 0
  set taken {}
  dict for {leaf corners} $leaf_offsets {
    set current 0.0
    dict for {corner range} $corners {
      foreach offset $range {
        set current [expr {max($current, abs($offset))}]
      }
    }
    if {$current <= $threshold} {
      continue
    }
    set buffer [leaf_buffer $leaf]
    if {$buffer eq ""} {
      continue
    }
    if {[dict exists $::balance_moved [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set own [tree_pin_arrival "[$buffer getName]/A"]
    if {[llength $own] == 0} {
      continue
    }
    lassign [$input getAvgXY] found x y
    set gate [gate_of $parent]
    if {![dict exists $candidates $gate]} {
      continue
    }
    set best ""
    set best_worst $threshold
    foreach candidate [dict get $candidates $gate] {
      lassign $candidate net pins
      if {$net eq $parent || $net eq $leaf || ([dict exists $taken $net] && [dict get $taken $net] >= 2)} {
        continue
      }
      set nearest ""
      set nearest_distance inf
      foreach pin $pins {
        lassign $pin px py arrival
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $pin
          set nearest_distance $distance
        }
      }
      lassign $nearest px py arrival
      if {$nearest_distance > $reach} {
        continue
      }
      set microns [expr {double($nearest_distance) / $dbu}]
      set worst 0.0
      foreach corner {slow fast} per_um {0.25 0.15} {
        set shift [expr {([dict get $arrival $corner] - [dict get $own $corner]) * 1e12 + $per_um * $microns}]
        foreach offset [dict get $corners $corner] {
          set worst [expr {max($worst, abs($offset + $shift))}]
        }
      }
      if {$worst < $best_worst} {
        set best $net
        set best_worst $worst
      }
    }
    if {$best eq ""} {
      puts [format "%s: %s %.1f ps off, no net brings it nearer" $tag [$leaf getName] $current]
      continue
    }
    $input disconnect
    $input connect $best
    dict incr taken $best
    dict set ::balance_moved [$buffer getName] 1
    incr moved
    puts [format "%s: %s %.1f ps off, its buffer from %s to %s (%.1f ps expected)" $tag \
      [$leaf getName] $current [$parent getName] [$best getName] $best_worst]
  }
  puts "$tag: $moved leaf buffers moved"
  return $moved
}

# Leaves whose port registers all stand early, more than threshold ps
# before the mean at either corner, with room for about 20 ps more at
# both, get a BUFx4 in front of their buffer, beside it. On run 021's
# flow at global route the mesh clock's leaves by the east edge stood 42
# to 47 ps early with no later net within reach, and moving late leaves
# off their parent made them earlier still. Returns the number of cells
# put in.
proc delay_leaves {threshold tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_delay_([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  set inserted 0
  dict for {leaf corners} [leaf_port_offsets] {
    set low 0.0
    set high -inf
    dict for {corner range} $corners {
      lassign $range min max
      set low [expr {min($low, $min)}]
      set high [expr {max($high, $max)}]
    }
    if {$low >= -$threshold || $high > $threshold - 20.0} {
      continue
    }
    set buffer [leaf_buffer $leaf]
    if {$buffer eq ""} {
      continue
    }
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set cell [odb::dbInst_create $block $master clkbuf_delay_$next]
    set net [odb::dbNet_create $block clknet_delay_$next]
    incr next
    $net setSigType CLOCK
    lassign [$buffer getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $input disconnect
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    $input connect $net
    incr inserted
    puts [format "%s: %s %.1f to %.1f ps off, %s in front of %s" $tag [$leaf getName] $low $high \
      [$cell getName] [$buffer getName]]
  }
  puts "$tag: $inserted delay buffers put in"
  return $inserted
}

# The balance on global-route estimates, with the block routed globally:
# leaf buffers moved or delayed until their port registers lie within 20
# ps of the mean at both corners, in up to eight rounds, each rerouting
# the nets it changed, then single registers moved to nearer leaves
proc balance_rounds {tag} {
  for {set round 0} {$round < 8} {incr round} {
    global_route -start_incremental
    set moved [balance_leaves 20.0 ${tag}_leaves]
    set inserted 0
    if {$moved == 0} {
      set inserted [delay_leaves 20.0 ${tag}_leaves]
      if {$inserted} {
        detailed_placement
      }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$moved == 0 && $inserted == 0} {
      break
    }
  }
  global_route -start_incremental
  balance_registers ${tag}_registers
  global_route -end_incremental
  estimate_parasitics -global_routing
}
