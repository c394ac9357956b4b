# ---------------------------------------------------------------------------
# ir_loads.tcl  Static drop per rail at each load
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "ir_loads: FAIL, $message"
  exit 1
}

proc capture {command} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$code} {
    fail "$command: $message"
  }
  return $text
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Only the macros' Liberty is read, for the units that set_layer_rc needs.
# With the standard cells' Liberty loaded, the solver kept the timer's power
# for the clock tree whatever set_inst_power said (on run 027, 343 mV at
# full load and 334 mV at idle, at a tree buffer). The drop at 1.25 times
# full load is checked against 1.25 times the full-load drop to catch that.

foreach lib_file $::env(IR_LIBS) {
  if {[catch {read_liberty $lib_file} message]} {
    fail "cannot read $lib_file: $message"
  }
}
if {[catch {read_db $::env(IR_DB)} message]} {
  fail "cannot load $::env(IR_DB): $message"
}
if {[catch {source flow/parasitics.tcl} message]} {
  fail "layer resistance not set: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set out   $::env(IR_OUT)

set supply    0.70
set over      1.25
set limit_pct [dict create full 2.4 full_x1.25 3.0]
set spots     3
set spot_gap  20.0

set source_line "# Database $::env(IR_DB)"
if {$::env(IR_RUN) ne ""} {
  append source_line " (run $::env(IR_RUN))"
}
append source_line ", typical corner at $supply V, fed at the points of $::env(IR_SOURCES)"

# ---------------------------------------------------------------------------
# Macros and die
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $macros] == 0} {
  fail "no macro in $::env(IR_DB)"
}

set die [$block getDieArea]
set stream [open [file join $out ir_boxes.tsv] w]
puts $stream [join [list die die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]
foreach macro $macros {
  puts $stream [join $macro \t]
}
close $stream

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# Each point of the sign-off configuration's [power] sources becomes a
# source (x, y, size and voltage) the width of the M9 strap that it lies on. A point on no M9 wire of
# its net means that the grid has changed since the points were written.

set stream [open $::env(IR_SOURCES)]
set sources_text [read $stream]
close $stream

set feed_points [dict create]
foreach net_name {VDD VSS} {
  if {![regexp -indices "sources\\.$net_name\\s*=\\s*\\\[" $sources_text opening]
      || [set last [string first "\n\]" $sources_text [lindex $opening 1]]] < 0} {
    fail "no sources.$net_name in $::env(IR_SOURCES)"
  }
  set body [string range $sources_text [lindex $opening 1] $last]
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $body]
  if {[llength $points] == 0} {
    fail "sources.$net_name in $::env(IR_SOURCES) holds no M9 point"
  }

  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set vsrc_file [file join $out ir_$net_name.vsrc]
  set stream [open $vsrc_file w]
  set placed {}
  set missing 0
  foreach {- x y} $points {
    set found 0
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
        puts $stream "$x,$y,$size,$voltage"
        lappend placed [list $x $y]
        set found 1
        break
      }
    }
    if {!$found} {
      incr missing
    }
  }
  close $stream
  if {$missing} {
    fail "$missing of [expr {[llength $points] / 3}] feed points of $net_name lie on no M9 wire of the net, regenerate them (make bumps)"
  }
  dict set feed_points $net_name $placed
  puts "ir_loads: $net_name fed at [llength $placed] points on [llength $straps] M9 wires"
}

# ---------------------------------------------------------------------------
# What lies at a point
# ---------------------------------------------------------------------------

# The worst pin is often a filler's or a tap's beside the cell that draws
# the current, so the largest draw within reach is named as well
set reach 5.0
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend placed_cells [list [string map {\\ {}} [$inst getName]] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc describe {x y instance watts} {
  global macros placed_cells reach
  set best ""
  set best_distance 1e9
  foreach macro $macros {
    lassign $macro name master x0 y0 x1 y1
    if {$name eq $instance} {
      return "macro $name ($master)"
    }
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $macro
      if {$dx >= $dy} {
        set side [expr {$x < $x0 ? "west" : "east"}]
      } else {
        set side [expr {$y < $y0 ? "south" : "north"}]
      }
    }
  }

  set hottest ""
  set hottest_watts -1.0
  foreach cell $placed_cells {
    lassign $cell name master cell_x cell_y
    if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach && [dict exists $watts $name]
        && [dict get $watts $name] > $hottest_watts} {
      set hottest_watts [dict get $watts $name]
      set hottest "$name ($master, [format %.1f [expr {$hottest_watts * 1e6}]] uW)"
    }
  }

  set unit "top level"
  if {[set slash [string first / $instance]] > 0} {
    set unit [string range $instance 0 [expr {$slash - 1}]]
  }
  lassign $best name master
  return [format "cells of %s, %.1f um %s of macro %s (%s); largest draw within %.0f um: %s" \
    $unit $best_distance $side $name $master $reach $hottest]
}

proc nearest_feed {net_name x y} {
  global feed_points
  set best 1e9
  foreach point [dict get $feed_points $net_name] {
    lassign $point px py
    set best [expr {min($best, hypot($x - $px, $y - $py))}]
  }
  return $best
}

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set inst_names {}
foreach inst [$block getInsts] {
  lappend inst_names $inst [string map {\\ {}} [$inst getName]]
}
set macro_names {}
foreach macro $macros {
  lappend macro_names [lindex $macro 0]
}

set table [open [file join $out ir_loads.tsv] w]
puts $table $source_line
puts $table "# Macro currents are the stated SRAM figures of each load, so every figure here is an estimate"
puts $table [join {load power_mw sram_mw rail feed_points worst_mv worst_pct limit_pct verdict x_um y_um instance} \t]
set spot_table [open [file join $out ir_spots.tsv] w]
puts $spot_table $source_line
puts $spot_table [join {load rail rank x_um y_um drop_mv drop_pct feed_um instance where} \t]

set failures {}
set worst_mv [dict create]
foreach load $::env(IR_LOADS) {
  set factor 1.0
  set base $load
  if {$load eq "full_x1.25"} {
    set factor $over
    set base full
  }

  # Power of each instance
  set power_file [file join $::env(IR_POWER) instances_$base.tsv]
  if {![file readable $power_file]} {
    fail "$power_file not readable, run make power-loads first"
  }
  set watts [dict create]
  set stream [open $power_file]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name value
    if {![string is double -strict $value]} {
      fail "$power_file: unreadable line '$line'"
    }
    dict set watts $name [expr {$value * $factor}]
  }
  close $stream

  set total 0.0
  set sram 0.0
  set found 0
  foreach {inst name} $inst_names {
    set value 0.0
    if {[dict exists $watts $name]} {
      set value [dict get $watts $name]
      incr found
    }
    psm::set_inst_power $inst $scene $value
    set total [expr {$total + $value}]
    if {$name in $macro_names} {
      set sram [expr {$sram + $value}]
    }
  }
  if {$found != [dict size $watts]} {
    fail "$load: [expr {[dict size $watts] - $found}] instances of $power_file are not in $::env(IR_DB)"
  }

  foreach net_name {VDD VSS} {
    set voltage_file [file join $out ir_${load}_$net_name.csv]
    set text [capture {analyze_power_grid -net $net_name -vsrc [file join $out ir_$net_name.vsrc] \
      -voltage_file $voltage_file}]
    if {![regexp {Total power\s*:\s*([-+0-9.eE]+)} $text -> solved_power]} {
      fail "$load $net_name: no total power in the solver's report"
    }
    if {abs($solved_power - $total) > 0.01 * $total} {
      fail [format "%s %s: the solver drew %.2f mW, the power run gives %.2f mW" \
        $load $net_name [expr {$solved_power * 1e3}] [expr {$total * 1e3}]]
    }

    # Every pin, worst first
    set reference [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set pins {}
    set stream [open $voltage_file]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] instance - - x y voltage
      if {![string is double -strict $voltage]} {
        fail "$voltage_file: unreadable line '$line'"
      }
      lappend pins [list [expr {abs($voltage - $reference)}] $x $y [string map {\\ {}} $instance]]
    }
    close $stream
    if {[llength $pins] == 0} {
      fail "$voltage_file holds no pin"
    }
    set pins [lsort -real -decreasing -index 0 $pins]

    lassign [lindex $pins 0] drop x y instance
    set pct [expr {100.0 * $drop / $supply}]
    dict set worst_mv $load $net_name [expr {$drop * 1e3}]
    set limit -
    set verdict -
    if {[dict exists $limit_pct $load]} {
      set limit [dict get $limit_pct $load]
      set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        lappend failures [format "%s %s drop %.2f%% over %.1f%%" $load $net_name $pct $limit]
      }
    }
    puts $table [join [list $load [format %.2f [expr {$total * 1e3}]] [format %.2f [expr {$sram * 1e3}]] \
      $net_name [llength [dict get $feed_points $net_name]] [format %.2f [expr {$drop * 1e3}]] \
      [format %.2f $pct] $limit $verdict $x $y $instance] \t]
    puts [format "ir_loads: %-10s %s %6.2f mW, worst %6.2f mV (%.2f%%) at (%s, %s) %s" \
      $load $net_name [expr {$total * 1e3}] [expr {$drop * 1e3}] $pct $x $y $instance]

    # Worst spots, each at least spot_gap from the ones before
    set chosen {}
    foreach pin $pins {
      lassign $pin drop x y instance
      set apart 1
      foreach spot $chosen {
        if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $spot_gap} {
          set apart 0
          break
        }
      }
      if {$apart} {
        lappend chosen $pin
        if {[llength $chosen] == $spots} {
          break
        }
      }
    }
    set rank 0
    foreach spot $chosen {
      lassign $spot drop x y instance
      puts $spot_table [join [list $load $net_name [incr rank] $x $y [format %.2f [expr {$drop * 1e3}]] \
        [format %.2f [expr {100.0 * $drop / $supply}]] [format %.1f [nearest_feed $net_name $x $y]] \
        $instance [describe $x $y $instance $watts]] \t]
    }
  }
}
close $table
close $spot_table

# Static drop is linear in the current
foreach load {full full_x1.25} {
  if {$load ni $::env(IR_LOADS)} {
    puts "ir_loads: scaling not checked, $load load not solved"
  }
}
if {"full" in $::env(IR_LOADS) && "full_x1.25" in $::env(IR_LOADS)} {
  foreach net_name {VDD VSS} {
    set ratio [expr {[dict get $worst_mv full_x1.25 $net_name] / [dict get $worst_mv full $net_name]}]
    puts [format "ir_loads: %s drop at 1.25 times full load is %.4f times the full-load drop" $net_name $ratio]
    if {abs($ratio - $over) > 0.01 * $over} {
      lappend failures [format "%s drop scales by %.3f from full load to 1.25 times, so the solver drew other currents than the power run's" \
        $net_name $ratio]
    }
  }
}

foreach failure $failures {
  puts "ir_loads: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ir_loads: PASS, every rail within its limit"
exit 0
