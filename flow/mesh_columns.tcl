# ---------------------------------------------------------------------------
# mesh_columns.tcl  Mesh link flops in columns beside the west and east edges
# ---------------------------------------------------------------------------
# The plan puts each link direction's first flop in a column beside its
# input edge and its second flop in a column beside its output edge, so
# that only the flop-to-flop stage crosses the die. Left to itself the
# placer spread them over the whole width (run 026's placement: the
# west-to-east first stage between 2.2 and 233.8 um from the west edge).
#
# Run after global placement and before the scan chains are stitched by
# location. Each edge's 288 link flops go to the core's edge, spread evenly
# over the rows that no macro keep-out covers there, in the order of their
# ports along the edge; the cells between each flop and its port buffer go
# with the flop. Detailed placement then legalizes them in a
# column about two flops wide. The rest of the global placement stays as
# it was. Fencing the flops into regions before global placement instead
# changed the placement of the whole block, and its tree stage ended with
# 79,616 cells against 74,796 (run 027's trials).
#
# ORFS sources this file inside a procedure: the procedures below take
# nothing from its variables.

# From a port to its link flop: an input passes its port buffer, any
# buffers that placement put in, and the synchronous reset's AND gate; an
# output leaves the flop's QN through an inverter and buffers. Returns the
# flop and the cells between it and the port buffer, which stays by its pin.
proc mesh_trace {bterm direction} {
  set net [$bterm getNet]
  set cells {}
  for {set step 0} {$step < 12} {incr step} {
    if {$direction eq "input"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
    } else {
      set next [$net getFirstOutput]
      if {$next eq "NULL"} {
        set next {}
      }
    }
    if {[llength $next] != 1} {
      error "mesh_columns: [$bterm getName] meets [llength $next] cells on [$net getName]"
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
        set cells [lrange $cells 1 end]
      }
      return [list $inst $cells]
    }
    lappend cells $inst
    set pins {}
    foreach pin [$inst getITerms] {
      if {($direction eq "input" && [$pin isOutputSignal]) ||
          ($direction eq "output" && [$pin isInputSignal])} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      error "mesh_columns: [$bterm getName] passes [$inst getName], which has [llength $pins] pins to follow"
    }
    set net [[lindex $pins 0] getNet]
  }
  error "mesh_columns: no link flop within 12 cells of [$bterm getName]"
}

# {port_y flop cells} for every port of the pattern
proc mesh_link_flops {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] {*}[mesh_trace $bterm $direction]]
  }
  return $found
}

# Row intervals along a strip from x0 to x1 that no macro keep-out covers
proc mesh_free_rows {x0 x1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set right [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    if {$right <= $x0 || $left >= $x1} {
      continue
    }
    lappend blocked [list [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}] \
                          [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]]
  }
  set free {}
  set y [$core yMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low > $y} {
      lappend free [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$core yMax]} {
    lappend free [list $y [$core yMax]]
  }
  return $free
}

proc mesh_column {edge entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set flop_width [[[lindex $entries 0 1] getMaster] getWidth]
  if {$edge eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $flop_width}]
  }
  set free [mesh_free_rows [expr {$x - $flop_width}] [expr {$x + 2 * $flop_width}]]
  set length 0
  foreach span $free {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set index 0
  foreach entry $entries {
    lassign $entry port_y flop cells
    # Position along the free rows, spans taken from the bottom up
    set along [expr {round(($index + 0.5) * $length / $count)}]
    foreach span $free {
      lassign $span low high
      if {$along < $high - $low} {
        set y [expr {$low + $along}]
        break
      }
      set along [expr {$along - ($high - $low)}]
    }
    foreach inst [concat $flop $cells] {
      $inst setLocation $x $y
    }
    incr index
  }
  puts [format "mesh_columns: %d flops to the %s edge, over %.1f um of free rows" \
    $count $edge [expr {$length / double($dbu)}]]
}

set mesh_west [concat [mesh_link_flops mesh_w_in* input] [mesh_link_flops mesh_w_out* output]]
set mesh_east [concat [mesh_link_flops mesh_e_in* input] [mesh_link_flops mesh_e_out* output]]
if {[llength $mesh_west] != 288 || [llength $mesh_east] != 288} {
  error "mesh_columns: expected 288 flops an edge, found [llength $mesh_west] west and [llength $mesh_east] east"
}
mesh_column west $mesh_west
mesh_column east $mesh_east
