# ---------------------------------------------------------------------------
# bump_sources.tcl  Supply feed points under the bump pads
# ---------------------------------------------------------------------------
# Run in openroad with BUMPS_DB (any database that holds the grid) and
# BUMPS_FILE set. Writes the [power] sources of the sign-off drop analysis,
# which the early drop analysis reads as well.

read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Bump array: VDD pads at (25 + 50i, 25 + 50j) um, VSS pads 25 um further
# in x and y, 16 um pads
set bump_pitch 50.0
set pad_size   16.0
set point_step 2.0
set first_bump {VDD {25.0 25.0} VSS {50.0 50.0}}

proc strap_boxes {net_name} {
  global block dbu
  set boxes {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $boxes]
}

# Feed points: every M9 strap of the net that lies under a pad gets a column
# of points 2 um apart in the middle of its part under the pad, so that the
# pad's own width counts in the drop
set points {}
foreach {net_name first} $first_bump {
  lassign $first first_x first_y
  set straps [strap_boxes $net_name]
  set net_points {}
  for {set bump_x $first_x} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set pad_x0 [expr {$bump_x - $pad_size / 2}]
      set pad_x1 [expr {$bump_x + $pad_size / 2}]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set left  [expr {max($x0, $pad_x0)}]
        set right [expr {min($x1, $pad_x1)}]
        if {$right - $left < 0.5 * ($x1 - $x0)} {
          continue
        }
        set x [expr {round(($left + $right) / 2 * 1000) / 1000.0}]
        for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + $point_step}]} {
          set y [expr {$bump_y + $offset}]
          if {$y >= $y0 + 1.0 && $y <= $y1 - 1.0} {
            lappend net_points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  dict set points $net_name $net_points
  puts "bump_sources: $net_name [llength $net_points] points on [llength $straps] M9 straps"
}

set stream [open $::env(BUMPS_FILE) w]
puts $stream "# -----------------------------------------------------------------------------"
puts $stream "# [file tail $::env(BUMPS_FILE)]  Supply feed points under the bump pads"
puts $stream "# -----------------------------------------------------------------------------"
puts $stream "# Written by scripts/bump_sources.tcl from the grid of [file tail $::env(BUMPS_DB)]; regenerate,"
puts $stream "# do not edit. Points on the M9 straps under each 16 um pad, 2 um apart."
puts $stream ""
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  puts $stream "  [join [dict get $points $net_name] ",\n  "],"
  puts $stream "\]"
}
close $stream
