# ---------------------------------------------------------------------------
# ir_early.tcl  Static drop estimate on the placed floorplan
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target with IR_DB and IR_SDC set. Typical
# libraries (0.70 V, 25 C), as the sign-off drop analysis uses; every macro
# enabled at the specification's figures; standard cells from a flat
# activity estimate. The supplies are fed on the M9 straps under each bump.

source $::env(SCRIPTS_DIR)/util.tcl

define_corners typical
foreach lib_file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib_file
}
read_db $::env(IR_DB)
global_connect
read_sdc $::env(IR_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set supply 0.70

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Full load: sweep, spikes and a busy link switch about a fifth of the nets
# each cycle. The fakeram views carry no power worth using.
set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

set macro_power {fakeram_256x128 4.0e-3 fakeram7_64x256 3.0e-3 fakeram7_256x32 3.0e-3 fakeram_256x64 3.0e-3}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
    set macro_total [expr {$macro_total + [dict get $macro_power $master_name]}]
  }
}
report_power -corner typical

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------
# VDD pads at (25 + 50i, 25 + 50j) um, VSS pads 25 um further in x and y,
# 16 um across. Each pad feeds its net at points 2 um apart along the M9
# strap under it.

set pad_size 16.0
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc strap_points {net first} {
  global block dbu pad_size die_x1 die_y1
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > 50 * $dbu} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set x $first} {$x < $die_x1} {set x [expr {$x + 50.0}]} {
    for {set y $first} {$y < $die_y1} {set y [expr {$y + 50.0}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1} {
          for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + 2.0}]} {
            set point_y [expr {$y + $offset}]
            if {$point_y >= $y0 && $point_y <= $y1} {
              lappend points [list $x $point_y]
            }
          }
        }
      }
    }
  }
  return $points
}

set report [open $::env(IR_REPORT) w]
puts $report "Static drop, typical corner at $supply V, [format %.1f [expr {$macro_total * 1e3}]] mW of macros, cell activity $activity"
foreach {net first} {VDD 25.0 VSS 50.0} {
  set points [strap_points $net $first]
  set source_file $::env(OBJECTS_DIR)/ir_sources_$net.loc
  set stream [open $source_file w]
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  foreach point $points {
    puts $stream "[lindex $point 0],[lindex $point 1],1.0,$voltage"
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::teeStringBegin
  analyze_power_grid -net $net -corner typical -vsrc $source_file \
    -voltage_file $::env(OBJECTS_DIR)/ir_voltage_$net.csv
  set result [utl::teeStringEnd]
  regexp {Worstcase IR drop: *(\S+)} $result -> worst
  regexp {Average IR drop *: *(\S+)} $result -> average
  puts $report [format "%s: %d source points, worst %.1f mV (%.2f%% of %.2f V, %.2f%% of 0.63 V), average %.1f mV" \
    $net [llength $points] [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply \
    [expr {100 * $worst / 0.63}] [expr {$average * 1e3}]]
}
close $report
