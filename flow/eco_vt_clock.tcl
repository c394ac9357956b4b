# ---------------------------------------------------------------------------
# eco_vt_clock.tcl  Port-register leaves moved toward the mean by Vt
# ---------------------------------------------------------------------------
# Sourced by eco_vt.tcl on the routed, extracted database, before the
# swaps on data paths. Sign-off holds each register on a port path within
# 5% of the period of its clock's mean arrival at every corner (45.5 ps on
# core_clk, 50 ps on mesh_clk). The balance at the tree and global-route
# stages moves leaf buffers on estimates (clock_balance.tcl); on run 033's
# routed database the load port's request_wdata registers on four leaves
# of core_clk_regs still stood +48.5 ps off the mean at the slow corner,
# where the balance had found no net within reach to bring them nearer.
#
# Here a leaf buffer whose port registers stand more than
# eco_vt_port_target ps off the mean at either corner takes another
# flavour of its cell: a faster one (RVT to LVT, LVT to SLVT) where they
# are late, a slower one where they are early. Flavours share footprint,
# pins and routing, so no wire changes. A swap is kept only if the
# leaf's worst port register comes nearer the mean, and the setup and
# hold slack at every pin of the cells on the leaf keep the margins of
# eco_vt.tcl or get no worse; a kept swap may take a further step in the
# next round. A leaf still over the target once its own buffer can go no
# further has the buffer one level up swapped, on the same terms over
# every leaf below that buffer: none of their port registers may go over
# the target or further off than they were, and the slack at every pin
# on those leaves keeps the margins or gets no worse.
#
# On run 033's routed database the leaf step took ten leaf buffers of
# core_clk_regs and load_clk from LVT to SLVT, about 10 ps earlier each,
# and the core clock's port registers from +48.5 to +43.0 ps, with setup
# and hold after the data swaps as before (+5.3 ps, +1.5 ps at FF).

source flow/clock_balance.tcl
set ::port_registers [port_registers]
# Input budgets count from the mean, so a late port register also loses
# hold on its input paths: in run 041 nc_pre_axon[3] missed hold at FF by
# 1.3 ps into u_pre_unit/staging_axon[3], +34.5 ps off the mean on the
# unswapped clknet_leaf_3_core_clk_regs, with both cells of the path
# already RVT. The target was 35 ps up to that run.
set ::eco_vt_port_target 30.0

# Worst offset (ps, by magnitude, with its sign) of a leaf's port
# registers over both corners, from {corner {min max}}
proc eco_vt_leaf_worst {corners} {
  set worst 0.0
  dict for {corner range} $corners {
    foreach offset $range {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# The timer's instance of a database instance
proc eco_vt_sta_cell {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    error "eco_vt_clock: no single instance named [$inst getName] in the timer"
  }
  return $cell
}

# Worst setup and hold slack (ps) over the pins of the cells on a leaf net,
# the clock pins aside
proc eco_vt_leaf_slack {leaf} {
  set setup inf
  set hold inf
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [eco_vt_sta_cell [$iterm getInst]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set pin_setup [get_property $pin slack_max]
      set pin_hold [get_property $pin slack_min]
      if {$pin_setup ne "" && $pin_setup < $setup} {
        set setup $pin_setup
      }
      if {$pin_hold ne "" && $pin_hold < $hold} {
        set hold $pin_hold
      }
    }
  }
  return [list $setup $hold]
}

# The flavour one step faster or slower than a cell's, or ""
proc eco_vt_step {master faster} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return ""
  }
  if {$faster} {
    return [dict get {R L L SL SL ""} $flavour]
  }
  return [dict get {SL L L R R ""} $flavour]
}

# Tries a buffer of another flavour, one step faster or slower, judged
# over the leaves below it; keeps it or undoes it. Returns 1 if kept.
proc eco_vt_clock_try {buffer leaves faster tag} {
  set inst [eco_vt_sta_cell $buffer]
  set old [get_property $inst ref_name]
  set flavour [eco_vt_step $old $faster]
  if {$flavour eq "" || [set target [eco_vt_target $inst $flavour]] eq ""} {
    puts [format "eco_vt_clock: %s %s %s has no %s flavour" $tag [$buffer getName] $old \
      [expr {$faster ? "faster" : "slower"}]]
    return 0
  }
  set offsets [leaf_port_offsets]
  set before {}
  set setup_before inf
  set hold_before inf
  foreach leaf $leaves {
    if {[dict exists $offsets $leaf]} {
      dict set before $leaf [eco_vt_leaf_worst [dict get $offsets $leaf]]
    }
    lassign [eco_vt_leaf_slack $leaf] setup hold
    set setup_before [expr {min($setup_before, $setup)}]
    set hold_before [expr {min($hold_before, $hold)}]
  }
  replace_cell $inst $target
  set offsets [leaf_port_offsets]
  set setup_after inf
  set hold_after inf
  foreach leaf $leaves {
    lassign [eco_vt_leaf_slack $leaf] setup hold
    set setup_after [expr {min($setup_after, $setup)}]
    set hold_after [expr {min($hold_after, $hold)}]
  }
  set reason ""
  set nearer 0
  set changes {}
  dict for {leaf was} $before {
    set now [eco_vt_leaf_worst [dict get $offsets $leaf]]
    lappend changes [format "%s %+.1f to %+.1f" [$leaf getName] $was $now]
    if {abs($now) < abs($was) - 0.5} {
      set nearer 1
    }
    if {abs($now) > $::eco_vt_port_target && abs($now) > abs($was)} {
      set reason [format "%s %+.1f to %+.1f ps" [$leaf getName] $was $now]
    }
  }
  if {$reason eq "" && !$nearer} {
    set reason "no leaf nearer"
  }
  if {$reason eq "" && $setup_after < $::eco_vt_setup_margin && $setup_after < $setup_before} {
    set reason [format "setup %.1f to %.1f ps" $setup_before $setup_after]
  }
  if {$reason eq "" && $hold_after < $::eco_vt_hold_margin && $hold_after < $hold_before} {
    set reason [format "hold %.1f to %.1f ps" $hold_before $hold_after]
  }
  if {$reason ne ""} {
    replace_cell $inst $old
    puts [format "eco_vt_clock: %s %s %s -> %s undone (%s)" $tag [$buffer getName] $old $target $reason]
    return 0
  }
  regexp {_(SL|L|R)$} $old -> from
  dict incr ::eco_vt_flavours $from -1
  dict incr ::eco_vt_flavours $flavour
  puts [format "eco_vt_clock: %s %s %s -> %s, %s (setup %.1f to %.1f, hold %.1f to %.1f ps)" \
    $tag [$buffer getName] $old $target [join $changes ", "] \
    $setup_before $setup_after $hold_before $hold_after]
  return 1
}

# Leaves over the target: {leaf worst}
proc eco_vt_clock_over {} {
  set over {}
  dict for {leaf corners} [leaf_port_offsets] {
    set worst [eco_vt_leaf_worst $corners]
    if {abs($worst) > $::eco_vt_port_target} {
      dict set over $leaf $worst
    }
  }
  return $over
}

# Leaf buffers, one flavour step a round
set ::eco_vt_clock_swaps 0
set tried {}
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  dict for {leaf worst} [eco_vt_clock_over] {
    set buffer [leaf_buffer $leaf]
    if {$buffer eq "" || [dict exists $tried [$buffer getName]]} {
      continue
    }
    if {[eco_vt_clock_try $buffer [list $leaf] [expr {$worst > 0}] leaf]} {
      incr swapped
    } else {
      dict set tried [$buffer getName] 1
    }
  }
  incr ::eco_vt_clock_swaps $swapped
  puts "eco_vt_clock: leaf round $round, $swapped buffers swapped"
  if {$swapped == 0} {
    break
  }
}

# The buffer one level up, over every leaf below it
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  dict for {leaf worst} [eco_vt_clock_over] {
    set buffer [leaf_buffer $leaf]
    if {$buffer eq ""} {
      continue
    }
    set parent_net [[$buffer findITerm A] getNet]
    set driver [$parent_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [$driver getInst]
    if {[dict exists $tried [$parent getName]]} {
      continue
    }
    if {[eco_vt_clock_try $parent [leaf_nets $parent_net] [expr {$worst > 0}] parent]} {
      incr swapped
    } else {
      dict set tried [$parent getName] 1
    }
  }
  incr ::eco_vt_clock_swaps $swapped
  puts "eco_vt_clock: parent round $round, $swapped buffers swapped"
  if {$swapped == 0} {
    break
  }
}

set over [eco_vt_clock_over]
dict for {leaf worst} $over {
  puts [format "eco_vt_clock: %s %+.1f ps left" [$leaf getName] $worst]
}
puts "eco_vt_clock: $::eco_vt_clock_swaps buffers swapped, [dict size $over] leaves over $::eco_vt_port_target ps left"
