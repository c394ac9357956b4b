# ---------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage swaps on the routed database
# ---------------------------------------------------------------------------
# Reads 5_route.odb with its extracted parasitics (eco_vt_extract.tcl)
# and swaps cells on failing
# paths for another flavour of the same cell: SLVT on setup misses, RVT on
# hold misses. The three flavours of an ASAP7 cell share footprint, pins
# and routing, so no wire changes and no routing runs again; only the
# masters change, which the final stage's GDS then streams.
#
# Each swap is kept only if the timer, at both corners, still finds the
# other check met through the swapped cell's output: hold at least
# eco_vt_hold_margin for a swap to SLVT, setup at least
# eco_vt_setup_margin for a swap to RVT. Cells of the clock network,
# macros, taps and fill are never swapped on data paths (leaf buffers of
# port registers far from the mean arrival are, in eco_vt_clock.tcl, on
# their own rule), and swaps to SLVT stop before
# the SLVT share passes eco_vt_slvt_limit (the specification allows 32%).
#
# On run 023's routed database (the flow's own extraction) it took setup
# at the slow corner from -42.7 to +5.1 ps with 111 cells to SLVT (share
# 25.7 to 25.8%), and hold at the fast corner from -11.9 to -8.2 ps with
# 10 cells to RVT; an input-port hold path (scan_in[5], -5.0 ps at the
# slow corner) has no cell left to slow down.
# The result replaces 5_route.odb; 5_3_fillcell.odb keeps the routed
# database as it was.

# The SDC is read again below on the extracted tree, so the routed
# database's constraints are loaded without their reference pins
# (quendar_spe_common.sdc)
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text
set sdc_file [open $::env(RESULTS_DIR)/5_route_plain.sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route_plain.sdc
source flow/stage_report.tcl

set ::eco_vt_setup_margin 5.0
set ::eco_vt_hold_margin  5.0
# Hold endpoints are mended up to this slack (ps): on run 024 the flow's
# final report read +1.6 ps at the fast corner and sign-off -0.97 ps on
# one endpoint (g_lane[3].u_lane/product_s3[0][6]). Tried on run 024's
# final database, the 3 ps target put 7 more cells to RVT and left two
# endpoints under it (fast-corner hold +1.7 ps), which only a delay cell
# would mend.
set ::eco_vt_hold_target  3.0
set ::eco_vt_slvt_limit   30.0
set ::eco_vt_rounds       6
# Slew at the slow corner (ps). Sign-off's limit is the library's 320 ps;
# run 032 ended with 3 pins over it (u_load_port/stage_row[2]/D 323.7 ps),
# where the global-route stage repairs slew to 256 ps on its estimates.
# A swap to RVT weakens its cell's drive, and was kept on the setup check
# alone. Now a swap to RVT is undone if it puts a pin of the net it drives
# over eco_vt_slew_guard, and a pin still over it at the end has its
# driver swapped to LVT (or SLVT) while hold keeps its margin. The guard
# leaves 5% for the difference between this stage's extraction and
# sign-off's.
set ::eco_vt_slew_guard   304.0

# Parasitics extracted by eco_vt_extract.tcl in a session of its own
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_vt.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_vt.spef

# The SDC chooses the register that port budgets count from on the tree
# it finds, so it is read again on the extracted tree, as in
# post_global_route.tcl
set ::clock_tree_built 1
read_sdc $::env(QUENDAR_SDC)
stage_report eco_vt_before

# Flavour counts as scripts/vt_share.tcl makes them
proc eco_vt_counts {} {
  set counts [dict create SL 0 L 0 R 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc eco_vt_share {counts} {
  return [expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}]
}

# Instances of the clock network: cells that drive a net the tree builder
# marked as a clock net, clock gates, and the tree's buffers by name
set ::eco_vt_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set clock [expr {[string match ICG* [[$inst getMaster] getName]]
    || [regexp {^(clkbuf|clkload|delaybuf)} [lindex [split $name /] end]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    dict set ::eco_vt_clock_cells $name 1
  }
}
puts "eco_vt: [dict size $::eco_vt_clock_cells] cells of the clock network left alone"

# The cell of another flavour, or "" if the library has none
proc eco_vt_target {inst flavour} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem current] || $current eq $flavour} {
    return ""
  }
  set target "$stem$flavour"
  if {[llength [get_lib_cells -quiet */$target]] == 0} {
    return ""
  }
  return $target
}

# Cells that drive the data path of a timing path, with their stage delay
# (ps), largest first
proc eco_vt_path_cells {path} {
  set cells {}
  set last ""
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
    } elseif {[get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set db_inst [sta::sta_to_db_inst $inst]
      if {![dict exists $::eco_vt_clock_cells [$db_inst getName]] && ![[$db_inst getMaster] isBlock]} {
        lappend cells [list $name $pin [expr {$arrival - $last}]]
      }
    }
    set last $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

# Worst slow-corner slew (ps) over the pins of the net that an output
# pin drives
proc eco_vt_net_slew {pin} {
  set worst 0.0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return $worst
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Swap, and undo unless the other check keeps its margin at the output
proc eco_vt_try {name pin flavour} {
  set inst [get_cells $name]
  set target [eco_vt_target $inst $flavour]
  if {$target eq ""} {
    return 0
  }
  set old [get_property $inst ref_name]
  if {$flavour eq "SL"} {
    set before [get_property $pin slack_min]
  } else {
    set before [get_property $pin slack_max]
  }
  if {$flavour eq "R"} {
    set slew_before [eco_vt_net_slew $pin]
  }
  replace_cell $inst $target
  if {$flavour eq "SL"} {
    set after [get_property $pin slack_min]
    set margin $::eco_vt_hold_margin
  } else {
    set after [get_property $pin slack_max]
    set margin $::eco_vt_setup_margin
  }
  if {$after < $margin && $after < $before} {
    replace_cell $inst $old
    return 0
  }
  if {$flavour eq "R"} {
    set slew_after [eco_vt_net_slew $pin]
    if {$slew_after > $::eco_vt_slew_guard && $slew_after > $slew_before} {
      replace_cell $inst $old
      incr ::eco_vt_slew_refused
      return 0
    }
  }
  puts "eco_vt: $name $old -> $target"
  regexp {_(SL|L|R)$} $old -> from
  dict incr ::eco_vt_flavours $from -1
  dict incr ::eco_vt_flavours $flavour
  return 1
}

proc eco_vt_endpoint_slack {end delay} {
  lassign $end name is_port
  set object [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
  if {$delay eq "max"} {
    return [get_property $object slack_max]
  }
  return [get_property $object slack_min]
}

# Failing paths as endpoint names and cell lists: a path goes stale with
# the first swap, so everything is read from it first.
proc eco_vt_failing {delay limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    set cells {}
    foreach cell [eco_vt_path_cells $path] {
      lassign $cell name pin
      lappend cells [list $name [get_full_name $pin]]
    }
    lappend found [list [list [get_full_name $end] [get_property $end is_port]] $cells]
  }
  return $found
}

set ::eco_vt_flavours [eco_vt_counts]
set ::eco_vt_slew_refused 0
puts [format "eco_vt: SLVT share %.1f%% before" [eco_vt_share $::eco_vt_flavours]]

# Leaf buffers of port registers far from their clock's mean arrival
# take another flavour first (eco_vt_clock.tcl), so that the swaps below
# see the clock arrivals that stay
source flow/eco_vt_clock.tcl

# Setup misses: cells on each failing path to SLVT, largest stage first,
# until the path's endpoint keeps the margin
set ::eco_vt_to_sl 0
for {set round 0} {$round < $::eco_vt_rounds} {incr round} {
  set failing [eco_vt_failing max $::eco_vt_setup_margin]
  set swapped 0
  set full 0
  foreach entry $failing {
    lassign $entry end cells
    if {[eco_vt_share $::eco_vt_flavours] >= $::eco_vt_slvt_limit} {
      set full 1
      break
    }
    foreach cell $cells {
      if {[eco_vt_endpoint_slack $end max] >= $::eco_vt_setup_margin} {
        break
      }
      lassign $cell name pin
      incr swapped [eco_vt_try $name [get_pins $pin] SL]
    }
  }
  incr ::eco_vt_to_sl $swapped
  puts "eco_vt: setup round $round, [llength $failing] endpoints under the margin, $swapped cells to SLVT"
  if {$swapped == 0 || $full} {
    break
  }
}

# Hold misses and near misses: cells on each path under the target to
# RVT, largest stage first
set ::eco_vt_to_r 0
for {set round 0} {$round < $::eco_vt_rounds} {incr round} {
  set failing [eco_vt_failing min $::eco_vt_hold_target]
  set swapped 0
  foreach entry $failing {
    lassign $entry end cells
    foreach cell $cells {
      if {[eco_vt_endpoint_slack $end min] >= $::eco_vt_hold_target} {
        break
      }
      lassign $cell name pin
      incr swapped [eco_vt_try $name [get_pins $pin] R]
    }
  }
  incr ::eco_vt_to_r $swapped
  puts "eco_vt: hold round $round, [llength $failing] endpoints short, $swapped cells to RVT"
  if {$swapped == 0} {
    break
  }
}

# Pins over the slew guard: their driver to a faster flavour, LVT first,
# kept only if hold at its output keeps the margin (or is no worse) and
# the worst slew on its net falls
proc eco_vt_slew_pins {} {
  set found {}
  foreach pin [get_pins -hierarchical -quiet -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::eco_vt_slew_guard} {
      lappend found $pin
    }
  }
  return $found
}

proc eco_vt_faster {driver} {
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[dict exists $::eco_vt_clock_cells [$db_inst getName]] || [[$db_inst getMaster] isBlock]} {
    return 0
  }
  set slew_before [eco_vt_net_slew $driver]
  set hold_before [get_property $driver slack_min]
  foreach flavour {L SL} {
    set old [get_property $inst ref_name]
    set target [eco_vt_target $inst $flavour]
    if {$target eq ""} {
      continue
    }
    regexp {_(SL|L|R)$} $old -> from
    if {$from eq "SL" || ($from eq "L" && $flavour eq "L")} {
      continue
    }
    if {$flavour eq "SL" && [eco_vt_share $::eco_vt_flavours] >= $::eco_vt_slvt_limit} {
      continue
    }
    replace_cell $inst $target
    set hold_after [get_property $driver slack_min]
    set slew_after [eco_vt_net_slew $driver]
    if {($hold_after < $::eco_vt_hold_margin && $hold_after < $hold_before)
        || $slew_after >= $slew_before} {
      replace_cell $inst $old
      continue
    }
    puts [format "eco_vt: %s %s -> %s for slew (%.1f to %.1f ps)" \
      $name $old $target $slew_before $slew_after]
    dict incr ::eco_vt_flavours $from -1
    dict incr ::eco_vt_flavours $flavour
    return 1
  }
  return 0
}

set ::eco_vt_to_fast 0
for {set round 0} {$round < $::eco_vt_rounds} {incr round} {
  set drivers {}
  foreach pin [eco_vt_slew_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
        -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  set swapped 0
  foreach driver [dict keys $drivers] {
    incr swapped [eco_vt_faster [get_pins $driver]]
  }
  incr ::eco_vt_to_fast $swapped
  puts "eco_vt: slew round $round, [dict size $drivers] drivers over $::eco_vt_slew_guard ps, $swapped swapped"
  if {$swapped == 0} {
    break
  }
}
set slew_left [eco_vt_slew_pins]
puts "eco_vt: [llength $slew_left] pins over $::eco_vt_slew_guard ps at the end, $::eco_vt_slew_refused swaps to RVT refused for slew"
foreach pin [lrange $slew_left 0 19] {
  puts [format "eco_vt:   %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

set counts [eco_vt_counts]
puts [format "eco_vt: %d cells to SLVT, %d to RVT, %d to a faster flavour for slew, SLVT share %.1f%%" \
  $::eco_vt_to_sl $::eco_vt_to_r $::eco_vt_to_fast [eco_vt_share $counts]]

# In a trial on run 022's routed database, the incremental timing after
# the swaps read a setup TNS of -3.82 ns while every clock's worst setup
# slack was positive, and a session of its own on the result read 0; the
# report therefore follows a full update
report_tns -max -digits 1
sta::find_timing -full_update
stage_report eco_vt

# The last stage that writes the routed database: a port's name left on an
# internal net by an earlier stage is taken off here too, and put on the
# port's own net
source flow/port_net_names.tcl
rename_port_nets
source flow/port_net_owners.tcl
name_port_nets

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
