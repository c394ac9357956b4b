# ---------------------------------------------------------------------------
# setup_classes.tcl  Worst setup paths by unit and dominant part
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with CORNERS=slow, as 'make
# setup-classes' does. Without SETUP_SPEF the global route kept in the
# database gives the parasitics.

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {SETUP_DB SETUP_SDC SETUP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup_classes: $name is not set"
  }
}
foreach name {SETUP_DB SETUP_SDC SETUP_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    error "setup_classes: $name $::env($name) can't be read"
  }
}
if {$::env(CORNERS) ne "slow"} {
  error "setup_classes: CORNERS is '$::env(CORNERS)', and the report is made at the slow corner alone"
}
set path_count 20
if {[info exists ::env(SETUP_PATHS)] && $::env(SETUP_PATHS) ne ""} {
  set path_count $::env(SETUP_PATHS)
}

# Global route from the database's guides (write_route_segments)
source scripts/route_segments.tcl

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SETUP_DB)
read_sdc $::env(SETUP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} {
  read_spef $::env(SETUP_SPEF)
  set parasitics "extracted ([file tail $::env(SETUP_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set segments [file rootname $::env(SETUP_REPORT)].segments
  set bare [write_route_segments $segments]
  if {$bare > 0} {
    error "setup_classes: $bare nets with a driver and a load have no global-route guide"
  }
  grt::read_segments $segments
  estimate_parasitics -global_routing
  set parasitics "global route from the database's guides"
}

if {[info exists ::env(SETUP_REREAD_SDC)] && $::env(SETUP_REREAD_SDC) eq "1"} {
  set ::clock_tree_built 1
  read_sdc $::env(QUENDAR_SDC)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Names and places
# ---------------------------------------------------------------------------

# Top-level instance above a pin, quendar_spe for a cell of the top module,
# and a port by its bus name
proc unit_of {name is_port} {
  if {$is_port} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port:$name"
  }
  set parts [lrange [split $name /] 0 end-1]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "quendar_spe"}]
}

proc db_term {pin} {
  if {[get_property $pin is_port]} {
    return [$::block findBTerm [get_full_name $pin]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc fanout {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Path report
# ---------------------------------------------------------------------------
# Clock edges, latencies, clock gates and the constraint terms of one path,
# from its report in the full_clock_expanded format. Any line that is not
# understood stops the script.

proc report_terms {text start_name} {
  set terms [dict create launch_edge "" capture_edge "" max_delay "" \
    input_delay 0.0 output_delay 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 \
    arrival "" required "" slack ""]
  set launch_pins {}
  set capture_pins {}
  set capture_closed 0
  set phase header
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} {
      continue
    }
    if {$phase eq "header"} {
      if {[regexp {^Delay\s+Time\s+Description$} $trimmed]} {
        set phase launch
      }
      continue
    }
    set delay ""
    if {![regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(.*)$} $trimmed -> delay time what]
        && ![regexp {^(-?[0-9.]+)\s+(?:[v^] )?(.*)$} $trimmed -> time what]} {
      error "setup_classes: unparsed report line '$line'"
    }

    if {[regexp {^slack \((MET|VIOLATED)\)$} $what]} {
      dict set terms slack $time
      continue
    }
    if {[regexp {^(\S+) \((in|out|[A-Za-z0-9_]+)\)$} $what -> pin cell]} {
      if {$phase eq "launch"} {
        lappend launch_pins [list $pin $cell $time]
      } elseif {$phase eq "capture" && !$capture_closed} {
        lappend capture_pins [list $pin $cell $time]
      }
      continue
    }
    if {$phase eq "capture" && ![regexp {^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^max_delay$} $what]} {
      set capture_closed 1
    }
    switch -regexp -- $what {
      {^clock \S+ \((rise|fall) edge\)$} {
        dict set terms [expr {$phase eq "launch" ? "launch_edge" : "capture_edge"}] $time
      }
      {^clock source latency$}          {}
      {^max_delay$}                     { dict set terms max_delay $delay }
      {^input external delay$}          { dict set terms input_delay $delay }
      {^output external delay$}         { dict set terms output_delay [expr {-$delay}] }
      {^clock uncertainty$}             { dict set terms uncertainty [expr {-$delay}] }
      {^clock reconvergence pessimism$} { dict set terms crpr $delay }
      {^library (setup|recovery) time$} -
      {^clock gating setup time$}       { dict set terms setup [expr {-$delay}] }
      {^data arrival time$} {
        if {$phase eq "launch"} {
          dict set terms arrival $time
          set phase capture
        }
      }
      {^data required time$} {
        if {$phase eq "capture"} {
          dict set terms required $time
          set phase summary
        }
      }
      default {
        error "setup_classes: unparsed report line '$line'"
      }
    }
  }

  # A set_max_delay path counts from zero, with the bound as its capture edge
  if {[dict get $terms max_delay] ne ""} {
    dict set terms launch_edge 0.0
    dict set terms capture_edge [dict get $terms max_delay]
  }
  foreach key {launch_edge capture_edge arrival required slack} {
    if {[dict get $terms $key] eq ""} {
      error "setup_classes: no $key in the report:\n$text"
    }
  }

  # Launch: the clock path ends at the pin before the startpoint (a
  # register's clock pin, or for an input the budget's reference register)
  set start_index [lsearch -exact -index 0 $launch_pins $start_name]
  if {$start_index < 0} {
    error "setup_classes: startpoint $start_name not in the report:\n$text"
  }
  set clock_pins [lrange $launch_pins 0 [expr {$start_index - 1}]]
  dict set terms start_time [lindex $launch_pins $start_index 2]
  dict set terms clock_time [expr {[llength $clock_pins] ? [lindex $clock_pins end 2] : [dict get $terms launch_edge]}]
  dict set terms launch_latency [expr {[dict get $terms clock_time] - [dict get $terms launch_edge]}]
  dict set terms launch_gates [clock_gates $clock_pins]

  # Capture: the clock path up to the first constraint term
  set capture_time [expr {[llength $capture_pins] ? [lindex $capture_pins end 2] : [dict get $terms capture_edge]}]
  dict set terms capture_latency [expr {$capture_time - [dict get $terms capture_edge]}]
  dict set terms capture_gates [clock_gates $capture_pins]
  return $terms
}

proc clock_gates {pins} {
  set gates {}
  foreach entry $pins {
    lassign $entry pin cell
    if {[string match ICG* $cell]} {
      lappend gates [unit_of $pin 0]
    }
  }
  return [expr {[llength $gates] ? [join $gates ,] : "-"}]
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# A path end goes stale at the next path search, so each group's reports
# and points are read before any other query
sta::set_report_path_format full_clock_expanded
set groups {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set found {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay max \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    sta::redirect_string_begin
    sta::report_path_end $path
    set text [sta::redirect_string_end]
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $path $side]
      lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_property $clock name]}]
    }
    lappend found [list [get_property $path slack] $text $points $clocks]
  }
  dict set groups $group $found
}

set rows {}
dict for {group found} $groups {
  set rank 0
  foreach entry $found {
    lassign $entry slack text points clocks
    incr rank
    set start [lindex $points 0 0]
    set end [lindex $points end 0]
    set start_name [get_full_name $start]
    set start_port [get_property $start is_port]
    set terms [report_terms $text $start_name]
    if {abs([dict get $terms slack] - $slack) > 0.01} {
      error "setup_classes: slack $slack against [dict get $terms slack] in the report:\n$text"
    }

    # Data path: cell arcs end on an output pin, net arcs on an input pin
    set start_term [db_term $start]
    set end_term [db_term $end]
    set macro [expr {!$start_port && [[[$start_term getInst] getMaster] isBlock]}]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set length 0.0
    set worst_net {0.0 - 0 0.0}
    set widest 0
    lassign [lindex $points 0] previous previous_time
    set previous_term $start_term
    foreach point [lrange $points 1 end] {
      lassign $point pin time
      set term [db_term $pin]
      set step [expr {$time - $previous_time}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set span [distance [term_center $previous_term] [term_center $term]]
        set loads [fanout $previous_term]
        set driver [get_full_name $previous]
        set wire_delay [expr {$wire_delay + $step}]
        set length [expr {$length + $span}]
        if {$step > [lindex $worst_net 0]} {
          set worst_net [list $step $driver $loads $span]
        }
        set widest [expr {max($widest, $loads)}]
      }
      set previous $pin
      set previous_time $time
      set previous_term $term
    }

    # The start's own delay: clock to output for a register or macro, the
    # driving cell for an input. An input's first point lies before its
    # driving cell, so the first net step holds that delay.
    if {$start_port} {
      set start_delay [expr {[dict get $terms start_time] - [dict get $terms clock_time] - [dict get $terms input_delay]}]
      set wire_delay [expr {$wire_delay - $start_delay}]
    } else {
      set start_delay [expr {[dict get $terms start_time] - [dict get $terms clock_time]}]
    }
    set total [expr {[dict get $terms start_time] + $cell_delay + $wire_delay}]
    if {abs($total - [dict get $terms arrival]) > 0.05} {
      error "setup_classes: parts add to $total against arrival [dict get $terms arrival]:\n$text"
    }

    lappend rows [dict create group $group rank $rank slack $slack \
      start $start_name end [get_full_name $end] \
      start_unit [unit_of $start_name $start_port] \
      end_unit [unit_of [get_full_name $end] [get_property $end is_port]] \
      period [expr {[dict get $terms capture_edge] - [dict get $terms launch_edge]}] \
      macro [expr {$macro ? $start_delay : 0.0}] \
      logic [expr {$cell_delay + ($macro ? 0.0 : $start_delay)}] \
      cells [expr {$cells + ($macro || $start_port ? 0 : 1)}] \
      wire $wire_delay \
      launch_latency [dict get $terms launch_latency] \
      capture_latency [dict get $terms capture_latency] \
      skew [expr {[dict get $terms capture_latency] - [dict get $terms launch_latency]}] \
      crpr [dict get $terms crpr] same_clock [expr {[lindex $clocks 0] eq [lindex $clocks 1]}] \
      budget [expr {[dict get $terms input_delay] + [dict get $terms output_delay]}] \
      launch_gates [dict get $terms launch_gates] capture_gates [dict get $terms capture_gates] \
      reach [distance [term_center $start_term] [term_center $end_term]] length $length \
      worst_net $worst_net widest $widest]
  }
}

# ---------------------------------------------------------------------------
# Dominant part
# ---------------------------------------------------------------------------
# Each part against an allowance, as a share of the path's period: the part
# furthest over its allowance dominates, and logic depth when none is over.
# Skew counts only between leaves of one clock, where the capture clock
# comes first, less the CRPR credit.

set allowances {macro 0.20 wire 0.15 skew 0.05 budget 0.35}

proc dominant {row} {
  set parts [dict create \
    macro  [dict get $row macro] \
    wire   [dict get $row wire] \
    skew   [expr {[dict get $row same_clock] ? max(0.0, -[dict get $row skew] - [dict get $row crpr]) : 0.0}] \
    budget [dict get $row budget]]
  set best logic
  set best_ratio 1.0
  dict for {part delay} $parts {
    set ratio [expr {$delay / ([dict get $::allowances $part] * [dict get $row period])}]
    if {$ratio > $best_ratio} {
      set best $part
      set best_ratio $ratio
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $::env(SETUP_REPORT) w]
proc say {line} {
  puts $::out $line
  puts $line
}

say "setup_classes: [file tail $::env(SETUP_DB)], $parasitics, SDC [file tail $::env(SETUP_SDC)][expr {[info exists ::clock_tree_built] ? " then [file tail $::env(QUENDAR_SDC)]" : ""}], slow corner"
say [format "setup_classes: allowances (share of the period) macro %.2f, wire %.2f, skew %.2f, budget %.2f" \
  {*}[dict values $allowances]]
say ""
say "Worst setup slack by path group (ps)"
dict for {group found} $groups {
  say [format "  %-14s %10s  %d endpoints listed" $group \
    [expr {[llength $found] ? [format %.1f [lindex $found 0 0]] : "no paths"}] [llength $found]]
}

say ""
say "Paths (ps, um). skew: capture minus launch latency. reach: start to end; length: sum of driver-to-load"
say "distances. net, fo, span: the net of largest delay, its loads and reach; max: largest fanout on the path."
set columns "%-10s %3s %8s  %-18s %-18s %-6s %6s %6s %3s %6s %6s %6s %5s %6s %5s %6s  %6s %4s %5s %4s  %-18s %-18s  %s"
say [format $columns group # slack "start unit" "end unit" part period logic n wire macro skew crpr budget reach length \
  net fo span max "launch gate" "capture gate" "start -> end; worst net's driver"]
set classes {}
foreach row $rows {
  set part [dominant $row]
  lassign [dict get $row worst_net] net_delay net_driver net_loads net_span
  say [format $columns [string map {" " _} [dict get $row group]] [dict get $row rank] \
    [format %.1f [dict get $row slack]] [dict get $row start_unit] [dict get $row end_unit] $part \
    [format %.0f [dict get $row period]] [format %.1f [dict get $row logic]] [dict get $row cells] \
    [format %.1f [dict get $row wire]] [format %.1f [dict get $row macro]] [format %.1f [dict get $row skew]] \
    [format %.1f [dict get $row crpr]] [format %.0f [dict get $row budget]] \
    [format %.0f [dict get $row reach]] [format %.0f [dict get $row length]] \
    [format %.1f $net_delay] $net_loads [format %.1f $net_span] [dict get $row widest] \
    [dict get $row launch_gates] [dict get $row capture_gates] \
    "[dict get $row start] -> [dict get $row end]; $net_driver"]

  set key [list [dict get $row start_unit] [dict get $row end_unit] $part]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 failing 0 worst [dict get $row slack] path_groups {} \
      wire 0.0 skew 0.0 cells 0]
  }
  set class [dict get $classes $key]
  dict incr class count
  dict incr class cells [dict get $row cells]
  dict set class wire [expr {[dict get $class wire] + [dict get $row wire]}]
  dict set class skew [expr {[dict get $class skew] + [dict get $row skew]}]
  if {[dict get $row slack] < 0} {
    dict incr class failing
  }
  dict set class worst [expr {min([dict get $class worst], [dict get $row slack])}]
  if {[dict get $row group] ni [dict get $class path_groups]} {
    dict lappend class path_groups [dict get $row group]
  }
  dict set classes $key $class
}

say ""
say "Classes (start unit, end unit, dominant part), worst first; wire, skew and cells are means"
set columns "%-18s %-18s %-6s %5s %7s %8s %6s %6s %5s  %s"
say [format $columns "start unit" "end unit" part paths failing worst wire skew cells groups]
set ordered {}
dict for {key class} $classes {
  lappend ordered [list [dict get $class worst] $key $class]
}
foreach entry [lsort -real -index 0 $ordered] {
  lassign $entry worst key class
  set count [dict get $class count]
  say [format $columns {*}$key $count [dict get $class failing] [format %.1f $worst] \
    [format %.1f [expr {[dict get $class wire] / $count}]] [format %.1f [expr {[dict get $class skew] / $count}]] \
    [format %.1f [expr {double([dict get $class cells]) / $count}]] [join [dict get $class path_groups] ", "]]
}

say ""
say "Worst path of each group"
dict for {group found} $groups {
  if {[llength $found]} {
    say ""
    say [string trimright [lindex $found 0 1]]
  }
}
close $out
