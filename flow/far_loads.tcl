# ---------------------------------------------------------------------------
# far_loads.tcl  A buffer for the far loads of long nets of high fanout
# ---------------------------------------------------------------------------
# Estimates from the global route count no wire between pins that share a
# routing cell, so on a net with many loads packed together they read
# low. In run 040 u_post_unit/net10041, a BUFx10 driving the B inputs of
# 50 NAND2 gates spread over 45 um, passed the stage's slew repair (320 ps
# with a 20% margin, 256 ps) and read 313 to 335 ps at its far loads
# after routing and extraction, where the same estimates read 245.3 ps
# (run 041). Nets of at least split_fanout loads are
# therefore held to a margin of their own, judged on the worse of the
# placement estimate (a Steiner tree through every pin) and the
# global-route estimate at either corner: where a load reads over
# split_slew, the loads over split_far get buffers of their own.

set ::far_split_fanout 16
set ::far_split_slew   224.0
set ::far_split_far    200.0

# Worst slew (ps) of each input pin of the nets of high fanout, as the
# current estimates give it; merged into the dict `worst`
proc far_load_slews {worst_name} {
  upvar 1 $worst_name worst
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set driven 1
      }
    }
    if {!$driven || [llength $loads] < $::far_split_fanout} {
      continue
    }
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      set key [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {![dict exists $worst $key] || [dict get $worst $key] < $slew} {
        dict set worst $key $slew
      }
    }
  }
}

# Worst load of each net
proc far_load_peaks {worst} {
  set peak {}
  dict for {key slew} $worst {
    set net_name [lindex $key 0]
    if {![dict exists $peak $net_name] || [dict get $peak $net_name] < $slew} {
      dict set peak $net_name $slew
    }
  }
  return $peak
}

# Worst slew of each load on both estimates; run outside an incremental
# route, since the estimates are made afresh
proc far_load_collect {} {
  set worst {}
  estimate_parasitics -placement
  far_load_slews worst
  estimate_parasitics -global_routing
  far_load_slews worst
  return $worst
}

# The split itself, from far_load_collect's result, inside an incremental
# route. A net's far loads are taken in groups of at most far_split_group,
# farthest from the driver first, each within far_split_span um of its
# farthest load; a group gets a buffer at its centre, a BUFx4 for up to
# 8 loads and a BUFx8 or BUFx12f above. A single BUFx4 for all far loads
# (the first try of run 041) left nets of 57 and 122 loads at up to
# 325 ps on the estimates.
set ::far_split_group 24
set ::far_split_span  25.0
set ::far_split_buffers {8 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 24 BUFx12f_ASAP7_75t_L}

proc far_load_split {tag worst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::far_split_span * $dbu}]

  # Far loads by net
  set peak [far_load_peaks $worst]
  set far {}
  dict for {key slew} $worst {
    lassign $key net_name inst_name pin_name
    if {[dict get $peak $net_name] > $::far_split_slew && $slew > $::far_split_far} {
      dict lappend far $net_name [list $inst_name $pin_name]
    }
  }

  set count 0
  foreach net_name [lsort [dict keys $far]] {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    foreach load [dict get $far $net_name] {
      lassign $load inst_name pin_name
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
      lappend loads [list $inst_name $pin_name $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set loads [lsort -integer -decreasing -index 4 $loads]
    while {[llength $loads]} {
      lassign [lindex $loads 0] far_inst far_pin far_x far_y
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load inst_name pin_name x y
        if {[llength $group] < $::far_split_group && abs($x - $far_x) + abs($y - $far_y) <= $span} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load inst_name pin_name x y
        lappend pins [get_pins "$inst_name/$pin_name"]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      foreach {size cell} $::far_split_buffers {
        set buffer $cell
        if {[llength $group] <= $size} {
          break
        }
      }
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${tag}_$count -net_name ${tag}_net_$count
      puts [format "far_loads: %s, worst %.1f ps, %d loads, %s at (%.1f, %.1f)" \
        $net_name [dict get $peak $net_name] [llength $group] $buffer $x $y]
      incr count
    }
  }
  puts "far_loads: $count buffers put in ($tag)"
  return $count
}

# One round: the estimates, then the split inside an incremental route
proc far_load_round {tag} {
  estimate_parasitics -placement
  set worst [far_load_collect]
  global_route -start_incremental
  far_load_split $tag $worst
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# The nets of high fanout with the worst loads, for the stage's log
proc far_load_report {tag limit} {
  set worst [far_load_collect]
  set rows {}
  dict for {net_name slew} [far_load_peaks $worst] {
    lappend rows [list $net_name $slew]
  }
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$limit - 1}]] {
    puts [format "%s: %s worst load %.1f ps" $tag {*}$row]
  }
}
