# ---------------------------------------------------------------------------
# pdn_macro_stacks.tcl  Macro grid stripes cut down to stack pads
# ---------------------------------------------------------------------------
# Sourced after pdngen (POST_PDN_TCL). Each M7 stripe of a macro grid is
# cut into pads that join the stack of every M4 rail below it to the
# nearest M8 strap of its net. The rest of the stripe and its unused M8
# vias are removed, and so is a stripe that meets no rail.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pads of one stripe closer than this are drawn as one, clear of the
# deck's end-of-line rules on M7
set pad_merge [expr {round(0.15 * $dbu)}]

# A pad as narrow as the V7 cut must reach 0.011 um past the cuts at both
# ends (the deck's V7.M7.EN.1); pdngen draws no M7 beyond the M8 strap
set cut_enclosure [expr {round(0.011 * $dbu)}]

proc via_of {box} {
  set via [$box getBlockVia]
  return [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
}

proc via_layers {box} {
  set via [via_of $box]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc y_center {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cut_span {box} {
  set edges {}
  foreach shape [[via_of $box] getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      lappend edges [$shape yMin] [$shape yMax]
    }
  }
  set y [lindex [$box getViaXY] 1]
  return [list [expr {$y + [tcl::mathfunc::min {*}$edges]}] [expr {$y + [tcl::mathfunc::max {*}$edges]}]]
}

proc bucket {x} {
  return [expr {$x / 1000}]
}

# ---------------------------------------------------------------------------
# Pads of each stripe
# ---------------------------------------------------------------------------

set plans {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stripes {}
  set stack_tops {}
  set strap_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        switch -- [via_layers $box] {
          {M6 M7} { dict lappend stack_tops [bucket [$box xMin]] $box }
          {M7 M8} { dict lappend strap_vias [bucket [$box xMin]] $box }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > 5 * $dbu} {
        lappend stripes $box
      }
    }
  }

  # Vias are looked up in buckets of 1000 database units by their left edge,
  # and belong to the stripe that holds their centre
  foreach stripe $stripes {
    set x0 [$stripe xMin]
    set y0 [$stripe yMin]
    set x1 [$stripe xMax]
    set y1 [$stripe yMax]
    set tops {}
    set straps {}
    foreach {list_name vias} [list tops $stack_tops straps $strap_vias] {
      for {set key [expr {[bucket $x0] - 1}]} {$key <= [bucket $x1]} {incr key} {
        if {![dict exists $vias $key]} {
          continue
        }
        foreach box [dict get $vias $key] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [y_center $box]
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend $list_name $box
          }
        }
      }
    }
    if {![llength $tops]} {
      lappend plans [list $stripe {} $straps]
      continue
    }
    if {![llength $straps]} {
      error "pdn_macro_stacks: $net_name stripe at x = [expr {[$stripe xMin] / double($dbu)}] um has\
        [llength $tops] stacks and [llength $straps] M8 vias"
    }

    # One pad a stack, to the nearest M8 via
    set spans {}
    set used {}
    foreach top $tops {
      set nearest ""
      foreach via $straps {
        set distance [expr {abs([y_center $via] - [y_center $top])}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $via
          set best $distance
        }
      }
      dict set used $nearest 1
      lassign [cut_span $nearest] cut_low cut_high
      lappend spans [list [expr {min([$top yMin], $cut_low - $cut_enclosure)}] \
        [expr {max([$top yMax], $cut_high + $cut_enclosure)}]]
    }

    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $merged] && $low - [lindex $merged end 1] < $pad_merge} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }

    set unused {}
    foreach via $straps {
      if {![dict exists $used $via]} {
        lappend unused $via
      }
    }
    lappend plans [list $stripe $merged $unused]
  }
}

# ---------------------------------------------------------------------------
# Stripes replaced
# ---------------------------------------------------------------------------

set stripe_area 0.0
set pad_count   0
set pad_area    0.0
set removed     0
foreach plan $plans {
  lassign $plan stripe pads unused
  set swire [$stripe getSWire]
  set layer [$stripe getTechLayer]
  set x0 [$stripe xMin]
  set x1 [$stripe xMax]
  set stripe_area [expr {$stripe_area + [$stripe getDX] * double([$stripe getDY]) / $dbu / $dbu}]
  odb::dbSBox_destroy $stripe
  foreach pad $pads {
    lassign $pad low high
    odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
    incr pad_count
    set pad_area [expr {$pad_area + ($x1 - $x0) * double($high - $low) / $dbu / $dbu}]
  }
  foreach via $unused {
    odb::dbSBox_destroy $via
    incr removed
  }
}

puts [format "pdn_macro_stacks: %d M7 stripes (%.1f um2) cut to %d pads (%.1f um2), %d M8 vias removed" \
  [llength $plans] $stripe_area $pad_count $pad_area $removed]
