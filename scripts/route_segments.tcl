# ---------------------------------------------------------------------------
# route_segments.tcl  Global route segments from a database's guides
# ---------------------------------------------------------------------------
# Shared by setup_classes.tcl and rc_compare.tcl.

# read_guides gives no parasitics (GRT-0008), and route.guide is written
# before the global-route hook repairs and balances. The database keeps
# each net's final guides, one box of gcells per layer and wire, which are
# turned back into route segments here: a wire along every box longer
# than one gcell and a via wherever boxes on adjacent layers share a gcell.
# Points sit at a gcell's corner plus half the pitch, as the global router
# writes them.

proc write_route_segments {file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "route_segments: the database holds no global route"
  }
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set half [expr {([lindex $xs 1] - [lindex $xs 0]) / 2}]
  set column {}
  set row {}
  set index 0
  foreach x [concat $xs [$die xMax]] {
    dict set column $x $index
    incr index
  }
  set index 0
  foreach y [concat $ys [$die yMax]] {
    dict set row $y $index
    incr index
  }

  set out [open $file w]
  set bare 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set spans {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      lappend spans [list [$layer getRoutingLevel] [$layer getName] \
        [dict get $column [$box xMin]] [dict get $row [$box yMin]] \
        [expr {[dict get $column [$box xMax]] - 1}] [expr {[dict get $row [$box yMax]] - 1}]]
    }
    if {![llength $spans]} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr bare
      }
      continue
    }

    set lines {}
    foreach span $spans {
      lassign $span level layer i1 j1 i2 j2
      set x1 [expr {[lindex $xs $i1] + $half}]
      set y1 [expr {[lindex $ys $j1] + $half}]
      if {$i2 > $i1} {
        dict set lines "$x1 $y1 $layer [expr {[lindex $xs $i2] + $half}] $y1 $layer" 1
      }
      if {$j2 > $j1} {
        dict set lines "$x1 $y1 $layer $x1 [expr {[lindex $ys $j2] + $half}] $layer" 1
      }
    }
    foreach lower $spans {
      lassign $lower lower_level lower_layer ai1 aj1 ai2 aj2
      foreach upper $spans {
        lassign $upper upper_level upper_layer bi1 bj1 bi2 bj2
        if {$upper_level != $lower_level + 1} {
          continue
        }
        for {set i [expr {max($ai1, $bi1)}]} {$i <= min($ai2, $bi2)} {incr i} {
          for {set j [expr {max($aj1, $bj1)}]} {$j <= min($aj2, $bj2)} {incr j} {
            set x [expr {[lindex $xs $i] + $half}]
            set y [expr {[lindex $ys $j] + $half}]
            dict set lines "$x $y $lower_layer $x $y $upper_layer" 1
          }
        }
      }
    }
    puts $out [$net getName]
    puts $out "("
    puts $out [join [dict keys $lines] \n]
    puts $out ")"
  }
  close $out
  return $bare
}
