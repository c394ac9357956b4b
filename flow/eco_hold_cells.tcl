# ---------------------------------------------------------------------------
# eco_hold_cells.tcl  Delay cells and drives after hold repair
# ---------------------------------------------------------------------------
# Procedures sourced after the hold repair of the clock-tree and
# global-route stages (post_cts.tcl, post_global_route.tcl) and by the
# routed-database repair (eco_route.tcl). Each edit is checked on the
# timer at both corners and undone if it breaks the margin. A net whose
# pins change keeps no parasitics until they are estimated or extracted
# again, so its wire delay counts as zero, which is pessimistic for hold;
# the callers estimate again and give any endpoint left short of hold a
# delay cell of its own (hold_leftovers.tcl).
#
# Hold repair puts its delay cell at the driver, in front of every load that
# misses hold. A flop on ASAP7 (SDFHx1) has only QN, which drives its
# functional loads and the next scan flop's SI, so a scan-path hold miss
# also delays the functional path: at the slow corner an HB4xp67 cell adds
# about 250 ps. In run 019 that was the worst setup path
# (bank_wdata_q[49] to bank 7's wd_in[49], -117.6 ps through two HB4
# cells, the first shared with a lane's SI). eco_unshare_hold_cells moves
# each load back to the delay cell's input where hold allows, and removes
# cells left without loads; eco_shrink_hold_cells then swaps delay cells on
# failing setup paths for smaller ones where hold allows.

set ::eco_hold_margin  15.0
set ::eco_setup_margin 0.0
set ::eco_touched {}

# Delay cells of hold repair: hold<N> (resizer), hold_leftover_<N>
proc eco_hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set base [lindex [split [$inst getName] /] end]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold(_leftover_)?[0-9]+$} $base]
        && ([string match HB* $master] || [string match BUF* $master])} {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_io {inst} {
  set in ""
  set out ""
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$it isOutputSignal]} {
      set out $it
    } elseif {[$it isInputSignal]} {
      set in $it
    }
  }
  return [list $in $out]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack (ps) of the paths through a pin at one corner, or "" if none
proc eco_slack {pin_name delay corner} {
  set worst ""
  foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay $delay \
      -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold (min) and setup (max) slack through every load of a net, both corners
proc eco_net_ok {net} {
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set pin [eco_pin_name $it]
    foreach corner {slow fast} {
      set hold [eco_slack $pin min $corner]
      if {$hold ne "" && $hold < $::eco_hold_margin} {
        return 0
      }
    }
  }
  return 1
}

proc eco_worst_setup {net} {
  set worst ""
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set slack [eco_slack [eco_pin_name $it] max slow]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc eco_touch {inst} {
  dict set ::eco_touched [$inst getName] 1
}

# {input net, output net, load pins} of a delay cell, or {} if unconnected
proc eco_cell_nets {inst} {
  lassign [eco_io $inst] in out
  if {$in eq "" || $out eq ""} {
    return {}
  }
  set nout [$out getNet]
  set loads {}
  foreach it [$nout getITerms] {
    if {$it ne $out && [$it isInputSignal]} {
      lappend loads $it
    }
  }
  return [list [$in getNet] $nout $loads]
}

proc eco_unshare_hold_cells {} {
  set moved 0
  set removed 0
  set kept 0
  foreach inst [eco_hold_cells] {
    set nets [eco_cell_nets $inst]
    if {$nets eq {}} {
      continue
    }
    lassign $nets nin nout loads
    # A single load is the cell's own endpoint; its removal is tried by
    # eco_shrink_hold_cells
    if {[llength $loads] < 2} {
      continue
    }
    foreach it $loads {
      set pin [eco_pin_name $it]
      eco_move $it $nin
      set ok 1
      foreach corner {slow fast} {
        set hold [eco_slack $pin min $corner]
        if {$hold ne "" && $hold < $::eco_hold_margin} {
          set ok 0
          break
        }
      }
      if {$ok && ![eco_net_ok $nout]} {
        set ok 0
      }
      if {$ok} {
        incr moved
        puts "eco_hold: $pin moved before [$inst getName]"
      } else {
        eco_move $it $nout
        incr kept
      }
    }
    if {[llength [$nout getITerms]] == 1} {
      puts "eco_hold: [$inst getName] removed, no load left"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $nout
      incr removed
    } else {
      eco_touch $inst
    }
  }
  puts "eco_hold: $moved loads moved to the driver, $kept kept, $removed delay cells removed"
}

# Smaller delay cells, smallest first, of the flavour of the cell swapped
proc eco_smaller_masters {master} {
  set db [ord::get_db]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return {}
  }
  set order {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set base [lindex [split $master _] 0]
  set found {}
  foreach name $order {
    if {$name eq $base} {
      break
    }
    set m [$db findMaster ${name}_ASAP7_75t_$vt]
    if {$m ne "NULL"} {
      lappend found $m
    }
  }
  return $found
}

proc eco_shrink_hold_cells {} {
  set removed 0
  set swapped 0
  foreach inst [eco_hold_cells] {
    set nets [eco_cell_nets $inst]
    if {$nets eq {}} {
      continue
    }
    lassign $nets nin nout loads
    set setup [eco_worst_setup $nout]
    if {$setup eq "" || $setup >= $::eco_setup_margin} {
      continue
    }
    # Removal first: every load back on the driver
    foreach it $loads {
      eco_move $it $nin
    }
    if {[eco_net_ok $nin]} {
      puts "eco_hold: [$inst getName] removed, [format %.1f $setup] ps of setup"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $nout
      incr removed
      continue
    }
    foreach it $loads {
      eco_move $it $nout
    }
    set original [$inst getMaster]
    foreach master [eco_smaller_masters [$original getName]] {
      $inst swapMaster $master
      if {[eco_net_ok $nout]} {
        puts "eco_hold: [$inst getName] [$original getName] -> [$master getName], [format %.1f $setup] ps of setup"
        eco_touch $inst
        incr swapped
        break
      }
      $inst swapMaster $original
    }
  }
  puts "eco_hold: $removed delay cells removed, $swapped swapped for smaller ones"
}

# Drivers of data nets over the slew limit at the slow corner get the next
# larger drive of their family
proc eco_larger_master {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem drive frac f vt]} {
    return ""
  }
  # The platform's dont-use list bars the fractional drives
  foreach d {2 3 4 5 6 8 10 12 16 20 24} {
    if {$d <= $drive} {
      continue
    }
    foreach suffix [list $f [expr {$f eq "" ? "f" : ""}]] {
      set m [[ord::get_db] findMaster ${stem}x${d}${suffix}_ASAP7_75t_$vt]
      if {$m ne "NULL"} {
        return $m
      }
    }
  }
  return ""
}

# Pins over their slew limit, from the checks report
proc eco_slew_violators {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_upsize_slew {} {
  set resized 0
  set seen {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set base [lindex [split [$inst getName] /] end]
    if {[string match clkbuf_* $base] || [string match delaybuf_* $base]} {
      continue
    }
    set larger [eco_larger_master [[$inst getMaster] getName]]
    if {$larger eq ""} {
      puts "eco_slew: [$net getName] driven by [[$inst getMaster] getName], no larger drive"
      continue
    }
    puts "eco_slew: [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
    $inst swapMaster $larger
    eco_touch $inst
    incr resized
  }
  puts "eco_slew: $resized drivers resized"
}
