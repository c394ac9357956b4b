# ---------------------------------------------------------------------------
# far_loads.tcl  A buffer for the far loads of long nets of high fanout
# ---------------------------------------------------------------------------
# Estimates from the global route count no wire between pins that share a
# routing cell, so on a net with many loads packed together they read
# low. In run 040 u_post_unit/net10041, a BUFx10 driving the B inputs of
# 50 NAND2 gates spread over 45 um, passed the stage's slew repair (320 ps
# with a 20% margin, 256 ps) and read 313 to 335 ps at its far loads
# after routing and extraction. Nets of at least split_fanout loads are
# therefore held to a margin of their own, judged on the worse of the
# placement estimate (a Steiner tree through every pin) and the
# global-route estimate at either corner: where a load reads over
# split_slew, the loads over split_far get a BUFx4 at their centre.
# Returns the number of buffers.

set ::far_split_fanout 16
set ::far_split_slew   224.0
set ::far_split_far    200.0
set ::far_split_buffer BUFx4_ASAP7_75t_L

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
# route
proc far_load_split {tag worst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Nets with a load over split_slew, and their loads over split_far
  set peak [far_load_peaks $worst]
  set count 0
  foreach net_name [lsort [dict keys $peak]] {
    if {[dict get $peak $net_name] <= $::far_split_slew} {
      continue
    }
    set pins {}
    set x 0
    set y 0
    dict for {key slew} $worst {
      lassign $key name inst_name pin_name
      if {$name ne $net_name || $slew <= $::far_split_far} {
        continue
      }
      set inst [$block findInst $inst_name]
      lappend pins [get_pins "$inst_name/$pin_name"]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {double($x) / [llength $pins] / $dbu}]
    set y [expr {double($y) / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $::far_split_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${tag}_$count -net_name ${tag}_net_$count
    puts [format "far_loads: %s, worst %.1f ps, %d loads over %.0f ps, %s_%d at (%.1f, %.1f)" \
      $net_name [dict get $peak $net_name] [llength $pins] $::far_split_far $tag $count $x $y]
    incr count
  }
  puts "far_loads: $count buffers put in ($tag)"
  return $count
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
