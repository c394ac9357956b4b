# ---------------------------------------------------------------------------
# clock_steps.tcl  Clock inputs stepped up and stragglers gathered
# ---------------------------------------------------------------------------
# Procedures of the global-route stage (post_global_route.tcl), on top of
# those of clock_balance.tcl, kept apart so that the tree stage, which
# sources clock_balance.tcl, does not depend on them.

# A leaf buffer's input, or a clock gate's, takes the input net of the
# buffer that drives it instead, where that brings the port registers
# below the pin nearer the mean at both corners, and a buffer left without
# loads goes. Such pins sit behind a delay buffer that an earlier round
# put in, or behind the tree builder's delay chain in front of a clock
# gate, and no net within reach gave balance_leaves either kind in run
# 038: the load port's leaf 17 stood +53 ps off the mean at the slow corner
# behind clkbuf_delay_4, and the memory test's gate u_bist_clock_gate/u_icg,
# behind delay buffers of the tree builder, held u_mbist/busy at +56 ps.
# The pin steps up one buffer at a time while the worst offset below it
# improves by 2 ps or more, with the new wire estimated as in
# balance_leaves, and only past buffers that are there for their delay
# (clkbuf_delay_* of delay_leaves, delaybuf_* of the tree builder). Past
# the split buffers of clock_split.tcl and the tree's own, the leaves hang
# on the far end of a long net whose delay the stage's later reroutes
# move: in run 039's first global-route stage, core_clk's port registers
# stood at +30.5 ps after the balance and +66.0 ps at the stage's end,
# led by the load port's leaves 13 and 14 of core_clk_regs, stepped past
# clkbuf_split_215076 and clkbuf_split_315077. Clock gates go first, in a call of their own, so that
# the leaves are judged on the gates' new arrivals. A step moves its
# clock's mean by its share of the registers, which the estimate counts
# from step to step, and a gate with more than 15% of them is left alone:
# on run 038's tree
# the sweep clock's gate stepped its port registers from +46.5 to +28.1 ps
# and the whole sweep clock with them, the mean followed, and leaves 1 and
# 68 of core_clk_regs went from +31.4 and +28.2 ps to +47.1 and +49.3 ps.
# Returns the number of steps.
proc bypass_buffers {kind threshold tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_offsets [leaf_port_offsets]

  # Registers below each leaf net and each gate, and each clock's count:
  # a step moves the clock's mean by its share of the registers
  set gate_of_net {}
  set net_count {}
  set net_clock {}
  set gate_count {}
  set clock_count {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict set clock_count $clock [dict size $pins]
    dict for {pin corners} $pins {
      set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set net [$clock_pin getNet]
      if {![dict exists $gate_of_net $net]} {
        dict set gate_of_net $net [gate_of $net]
      }
      dict incr net_count $net
      dict set net_clock $net $clock
      dict incr gate_count [dict get $gate_of_net $net]
    }
  }

  # Pins with the leaves below them, their clock and their share
  set groups {}
  dict for {leaf corners} $leaf_offsets {
    if {![dict exists $net_clock $leaf]} {
      continue
    }
    set clock [dict get $net_clock $leaf]
    if {$kind eq "leaves"} {
      set buffer [leaf_buffer $leaf]
      if {$buffer ne ""} {
        set share [expr {double([dict get $net_count $leaf]) / [dict get $clock_count $clock]}]
        dict set groups [$buffer getName]/A [list [list $leaf] $clock $share]
      }
      continue
    }
    set gate [$block findInst [dict get $gate_of_net $leaf]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set share [expr {double([dict get $gate_count [$gate getName]]) / [dict get $clock_count $clock]}]
    if {$share > 0.15} {
      continue
    }
    set pin_name [$gate getName]/CLK
    set leaves {}
    if {[dict exists $groups $pin_name]} {
      set leaves [lindex [dict get $groups $pin_name] 0]
    }
    lappend leaves $leaf
    dict set groups $pin_name [list $leaves $clock $share]
  }

  set mean_shift {}
  foreach clock [dict keys $clock_count] {
    dict set mean_shift $clock [dict create slow 0.0 fast 0.0]
  }
  set steps 0
  dict for {pin_name group} $groups {
    lassign $group leaves clock share
    lassign [split_pin_name $pin_name] inst_name term_name
    set input [[$block findInst $inst_name] findITerm $term_name]
    lassign [$input getAvgXY] found x y
    set own [tree_pin_arrival $pin_name]
    if {[llength $own] == 0} {
      continue
    }
    set shift [dict create slow 0.0 fast 0.0]
    set worst [bypass_worst $leaf_offsets $leaves $shift [dict get $mean_shift $clock]]
    while {$worst > $threshold} {
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if {[llength [$net getBTerms]] || $driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set buffer_name [$buffer getName]
      if {![string match BUF* [[$buffer getMaster] getName]]
          || !([string match clkbuf_delay_* $buffer_name] || [string match *delaybuf_* $buffer_name])} {
        break
      }
      set above [tree_pin_arrival "$buffer_name/A"]
      if {[llength $above] == 0} {
        break
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set microns [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
      set trial {}
      set trial_mean {}
      foreach corner {slow fast} per_um {0.25 0.15} {
        set step [expr {([dict get $above $corner] - [dict get $own $corner]) * 1e12 + $per_um * $microns}]
        dict set trial $corner [expr {[dict get $shift $corner] + $step}]
        dict set trial_mean $corner [expr {[dict get $mean_shift $clock $corner] + $share * $step}]
      }
      set trial_worst [bypass_worst $leaf_offsets $leaves $trial $trial_mean]
      if {$trial_worst > $worst - 2.0} {
        break
      }
      set upper [[$buffer findITerm A] getNet]
      $input disconnect
      $input connect $upper
      set left ""
      if {[llength [$net getITerms]] == 1} {
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set left ", taken out"
      }
      incr steps
      puts [format "%s: %s from %.1f to %.1f ps off, up past %s%s" $tag $pin_name $worst $trial_worst \
        $buffer_name $left]
      set shift $trial
      dict set mean_shift $clock $trial_mean
      set own $above
      set worst $trial_worst
    }
  }
  puts "$tag: $steps steps"
  return $steps
}

# Worst offset (ps, by magnitude) of the port registers on some leaves,
# each shifted by {corner ps} against a mean shifted by {corner ps}
proc bypass_worst {leaf_offsets leaves shift mean_shift} {
  set worst 0.0
  foreach leaf $leaves {
    dict for {corner range} [dict get $leaf_offsets $leaf] {
      foreach offset $range {
        set moved [expr {$offset + [dict get $shift $corner] - [dict get $mean_shift $corner]}]
        set worst [expr {max($worst, abs($moved))}]
      }
    }
  }
  return $worst
}

# Instance and terminal of a pin name
proc split_pin_name {pin_name} {
  set cut [string last / $pin_name]
  return [list [string range $pin_name 0 [expr {$cut - 1}]] [string range $pin_name [expr {$cut + 1}] end]]
}

# Registers far from their leaf's buffer move to the leaf of the same
# clock gate whose buffer stands nearest, where that is at least 10 um
# nearer and on the same side of every macro. The tree stage lifts
# registers off nets that drive buffers to the nearest leaf below that
# net, which can stand far off: in run 038 u_post_unit/load_done went to
# leaf 25 of post_clk, 29 um from its buffer, and its clock pin's slew was
# 70.6 ps at TT at sign-off against the limit of 60, the only clock pin
# over it. Port registers are left to balance_registers, and clock gates
# stay where they are: a gate on a leaf of its own, as bypass_buffers
# leaves it, would otherwise get a buffer in front. A leaf takes at
# most two registers, and a register with no leaf 10 um nearer gets a
# clock buffer of its own. Returns the number of registers moved.
proc gather_stragglers {reach tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$reach * $dbu}]

  # Leaf nets by gate, with the places of their buffers
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [leaf_buffer $net]
    if {$buffer eq ""} {
      continue
    }
    lassign [$buffer getLocation] x y
    dict lappend leaves [gate_of $net] [list $net $x $y]
  }

  set moved 0
  set taken {}
  set alone {}
  dict for {gate entries} $leaves {
    foreach entry $entries {
      lassign $entry net leaf_x leaf_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] != 1 || [dict exists $::port_registers [get_full_name $cell]]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $far} {
          continue
        }
        set best ""
        set best_distance [expr {$distance - 10 * $dbu}]
        foreach other $entries {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$other_distance < $best_distance && ![crosses_macro $x $y $other_x $other_y]
              && !([dict exists $taken $other_net] && [dict get $taken $other_net] >= 2)} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          lappend alone [list $iterm $net $x $y $distance]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr taken $best
        incr moved
        puts [format "%s: %s from %s (%.1f um) to %s (%.1f um)" $tag [$inst getName] [$net getName] \
          [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
      }
    }
  }

  # A register with no leaf nearer gets a clock buffer of its own beside
  # it, driven by its leaf net
  set next 0
  foreach entry $alone {
    lassign $entry iterm net x y distance
    while {[$block findInst clkbuf_straggler_$next] ne "NULL"} {
      incr next
    }
    lassign [own_clock_buffer straggler_$next $net $x $y] buffer buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    incr moved
    puts [format "%s: %s on %s (%.1f um), %s beside it" $tag [[$iterm getInst] getName] [$net getName] \
      [expr {double($distance) / $dbu}] [$buffer getName]]
  }
  if {[llength $alone]} {
    detailed_placement
  }
  puts "$tag: $moved registers moved"
  return $moved
}

# Worst port register off its clock's mean at the slow corner, with its
# leaf net, for each clock: a probe between the stage's steps
proc arrival_probe {tag} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [dict get $corners slow]}]
    }
    set mean [expr {$sum / [dict size $pins]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin corners} $pins {
      if {[dict exists $::port_registers [sta::get_full_name [$pin instance]]]} {
        set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $pin
        }
      }
    }
    if {$worst_pin eq ""} {
      puts [format "%s: %-8s slow mean %6.1f ps, no port register" $tag $clock [expr {$mean * 1e12}]]
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [$worst_pin instance]] findITerm CLK]
    set leaf [expr {$clock_pin eq "NULL" ? "-" : [[$clock_pin getNet] getName]}]
    puts [format "%s: %-8s slow mean %6.1f ps, port registers at most %+6.1f ps off, %s on %s" \
      $tag $clock [expr {$mean * 1e12}] $worst [sta::get_full_name [$worst_pin instance]] $leaf]
  }
}

# The tree's buffers and clock gates held in place, or set free again.
# After the balance, the stage's legalizations moved them aside for new
# repair and delay cells, and each incremental route then routed the nets
# they touch afresh: in run 039's third global-route stage core_clk's port
# registers went from +35.4 ps after the balance to +56.4 ps at the end
# of the stage, and its latest register from 560.7 to 578.8 ps, with the
# mean unchanged; in run 037 one clock buffer hung on an upper net of the
# tree moved the port registers from +56.3 to +81.9 ps. A driver of a
# clock net that is not a macro and is PLACED becomes FIRM (FIRM cells
# stay where they are in detailed_placement); hold_clock_cells PLACED
# sets those back. Returns the number of cells.
proc hold_clock_cells {status} {
  set block [ord::get_db_block]
  if {$status eq "FIRM"} {
    set ::held_clock_cells {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        $inst setPlacementStatus FIRM
        lappend ::held_clock_cells [$inst getName]
      }
    }
    puts "hold_clock_cells: [llength $::held_clock_cells] clock cells held in place"
    return [llength $::held_clock_cells]
  }
  set count 0
  foreach name $::held_clock_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  set ::held_clock_cells {}
  puts "hold_clock_cells: $count clock cells set free"
  return $count
}
