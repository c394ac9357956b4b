# ---------------------------------------------------------------------------
# clock_split.tcl  Buffers on long clock nets with a slow far end
# ---------------------------------------------------------------------------
# The tree builder's upper levels are nets of 150 to 250 um on M4 to M6,
# and at the far end of some the slew passes the 320 ps limit at SS: in
# run 022, clkbuf_leaf_116 and clkbuf_leaf_119_sweep_clk (358.7 and
# 356.7 ps on their inputs, on clknet_5_13__leaf_sweep_clk, 244 um of
# wire), and a leaf of the same clock on clknet_5_27__leaf_sweep_clk
# (201 um) took 128 ps at FF, wire included. split_slow_clock_nets gives
# the far loads of each such net a buffer of their own, placed at their
# centre, so that the long wire drives one input. It needs timing with
# parasitics, and runs inside an incremental global route with a
# detailed placement after it (split_round).
#
# Tried on run 023's global-route database (after that stage's repair):
# with a limit of 200 ps it put in five buffers, on clknet_5_13 and
# clknet_5_27__leaf_sweep_clk, and the slew at clkbuf_leaf_116's input
# went from 345.2 to 22.3 ps at the slow corner, clkbuf_leaf_134's from
# 318.5 to 29.9 ps; no clock pin was left over 320 ps. The leaves behind
# a new buffer arrive at another time, which the port-register balance
# that follows takes up.

# Loads of a net whose slew is over limit (ps; the worst of the corners,
# which is the slow one) are grouped within 30 um of the farthest one; each group gets a
# BUFx12 at its centre. Returns the number of buffers.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {30 * $dbu}]
  set split 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    # Loads over the limit, farthest first
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $limit} {
        lassign [$iterm getAvgXY] found x y
        lappend slow [list $pin_name $x $y [expr {abs($x - $dx) + abs($y - $dy)}] $slew]
      }
    }
    set slow [lsort -integer -decreasing -index 3 $slow]
    while {[llength $slow]} {
      lassign [lindex $slow 0] far_name far_x far_y
      set group {}
      set rest {}
      foreach load $slow {
        lassign $load name x y
        if {abs($x - $far_x) + abs($y - $far_y) <= $span} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set slow $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load name x y distance slew
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $name]
        puts [format "clock_split: %s %.1f ps at SS, %.1f um from its driver" $name $slew \
          [expr {double($distance) / $dbu}]]
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      incr split
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_split_$split -net_name clknet_split_$split
      # The resizer appends a number to the names it is given
      set new_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $far_name]]]]
      $new_net setSigType CLOCK
      puts [format "clock_split: %s at (%.1f, %.1f) drives %d loads of %s" \
        [[[$new_net getFirstOutput] getInst] getName] $x $y [llength $group] [$net getName]]
    }
  }
  puts "clock_split: $split buffers"
  return $split
}

# One split inside an incremental global route; the detailed placer must
# have run in the session before the resizer places a buffer (without it,
# insert_buffer stopped with a floating-point exception in pointOffMacro)
proc split_round {limit} {
  global_route -start_incremental
  detailed_placement
  set split [split_slow_clock_nets $limit]
  if {$split} {
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  return $split
}
