# ---------------------------------------------------------------------------
# ir_solve.tcl  Grid solution for the early drop estimate
# ---------------------------------------------------------------------------
# Sourced by ir_early.tcl in a session without Liberty, so that every
# instance draws exactly the power that ir_early.tcl worked out.

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set supply 0.70

set scene [sta::cmd_scene]
set stream [open $power_file]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    psm::set_inst_power $inst $scene $watts
  }
}
close $stream

# ---------------------------------------------------------------------------
# Grid resistance
# ---------------------------------------------------------------------------
# Sign-off takes the kit's ohms a square and a cut whatever set_layer_rc
# says: setRC.tcl's figures below M8, and M7's for M8 and M9

set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2   V7 8.2   V8 6.3
}
dict for {layer_name value} $ohms {
  [$tech findLayer $layer_name] setResistance $value
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# The points of the sign-off configuration's [power] sources, each a square
# of the strap's width on M9. The straps' own pins become plain wires, since
# the solver would feed the net over all of them.

proc read_sources {file_name net_name} {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  if {![regexp "sources\\.$net_name\\s*=\\s*\\\[(.*?)\\n\\\]" $text -> body]} {
    error "no sources.$net_name in $file_name"
  }
  return [regexp -all -inline {\[\s*"M9"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $body]
}

proc feed_net {net_name points} {
  global block tech dbu
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set bpin [odb::dbBPin_create $bterm]
  set m9 [$tech findLayer M9]
  set count 0
  foreach {- x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {min(max($x - $size / 2, $x0), $x1 - $size)}]
        set low  [expr {min(max($y - $size / 2, $y0), $y1 - $size)}]
        odb::dbBox_create $bpin $m9 $left $low [expr {$left + $size}] [expr {$low + $size}]
        incr count
        break
      }
    }
  }
  $bpin setPlacementStatus FIRM
  return $count
}

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

set report [open $::env(IR_REPORT) a]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  set count [feed_net $net_name [read_sources $::env(IR_SOURCES) $net_name]]
  set voltage_file [file rootname $::env(IR_REPORT)]_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  set reference [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set stream [open $voltage_file]
  gets $stream
  set worst 0.0
  set sum 0.0
  set nodes 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {abs($voltage - $reference)}]
    set sum [expr {$sum + $drop}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.1f, %.1f)" $instance $x $y]
    }
  }
  close $stream
  puts $report [format "%s: %3d feed points, worst %5.1f mV (%.2f%%), average %4.1f mV, worst at %s" \
    $net_name $count [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] [expr {1e3 * $sum / max(1, $nodes)}] $where]
}
close $report
