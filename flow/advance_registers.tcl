# ---------------------------------------------------------------------------
# advance_registers.tcl  An earlier clock for registers that launch late
# ---------------------------------------------------------------------------
# Sourced by post_global_route.tcl after the port-register balance, with
# clock_balance.tcl loaded and estimates from the global route.
#
# Run 027's routed database missed setup by 54.2 ps before the Vt swaps,
# and 308 of its 361 failing endpoints were launched by one register,
# u_sweep_seq/post_read_valid: its leaf of sweep_clk arrived 83 ps after
# the post banks' clock pins that capture its paths (setup classes record
# of run 027). Its own input has over 300 ps of setup slack (332.7 ps on
# run 033's tree), so the register can take its clock earlier without
# moving the miss to its input.
#
# A register qualifies when the worst setup slack of the paths it
# launches (at its output) is under advance_launch ps, the worst setup
# slack of the paths it captures (at its data and scan inputs) is over
# advance_capture ps, it is no port register (port budgets count from the
# mean) and its leaf buffer's parent buffer is driven by a buffer net of
# the same tree. It then gets a clock buffer of its own beside it, driven
# by the net that drives that parent buffer: one buffer level above its
# leaf, about one buffer delay (35 to 45 ps at SS) earlier. The new
# buffer is placed beside the register, within advance_reach um of the
# driving net's buffer and on the same side of every macro, and the
# global-route stage's legalization and incremental route take it in.
# Hold repair follows in the stage, so paths the register launches get
# their hold back there.

# Only registers whose launched paths fail are advanced. In run 037 the
# step's one move at a launch slack of +18.3 ps (u_mbist/bist_run) came
# with core_clk's port registers going from +56.3 to +81.9 ps off the
# mean on the incremental route that took the new buffer in.
set ::advance_launch  0.0
set ::advance_capture 150.0
set ::advance_reach   60
set ::advance_limit   8

proc advance_registers {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::advance_reach * $dbu}]
  set found {}
  # Registers by the worst launch slack, worst first
  foreach path [find_timing_paths -path_delay max -slack_max $::advance_launch \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    set name [get_full_name $cell]
    if {[dict exists $found $name] || [dict exists $::port_registers $name]} {
      continue
    }
    dict set found $name [get_property $path slack]
  }

  set moved 0
  dict for {name launch} $found {
    if {$moved >= $::advance_limit} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    # Worst setup slack of the paths it captures
    set capture inf
    foreach input {D SI} {
      if {[$inst findITerm $input] ne "NULL"} {
        set slack [get_property [get_pins $name/$input] slack_max]
        set capture [expr {min($capture, $slack)}]
      }
    }
    if {$capture < $::advance_capture} {
      puts [format "%s: %s launches at %+.1f ps, captures at %+.1f ps, left" $tag $name $launch $capture]
      continue
    }
    # Leaf buffer, its parent buffer, and the net above that
    set leaf [$clock_pin getNet]
    set leaf_buf [leaf_buffer $leaf]
    if {$leaf_buf eq ""} {
      continue
    }
    set grand [net_two_up $leaf_buf]
    if {$grand eq ""} {
      continue
    }
    set grand_driver [$grand getFirstOutput]
    lassign [$clock_pin getAvgXY] ok x y
    lassign [$grand_driver getAvgXY] ok gx gy
    if {abs($gx - $x) + abs($gy - $y) > $reach || [crosses_macro $x $y $gx $gy]} {
      puts [format "%s: %s launches at %+.1f ps, %s out of reach" $tag $name $launch [$grand getName]]
      continue
    }
    set arrival [tree_pin_arrival $name/CLK]
    set before [expr {[dict exists $arrival slow] ? [dict get $arrival slow] * 1e12 : nan}]
    incr moved
    lassign [$inst getLocation] ix iy
    lassign [own_clock_buffer advance_$moved $grand $ix $iy] buffer net
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "%s: %s launches at %+.1f ps, captures at %+.1f ps; clock %.1f ps at SS from %s, now on %s from %s" \
      $tag $name $launch $capture $before [$leaf getName] [$buffer getName] [$grand getName]]
  }
  puts "$tag: $moved registers clocked earlier"
  return $moved
}
