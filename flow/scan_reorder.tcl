# ---------------------------------------------------------------------------
# scan_reorder.tcl  Reorder each scan chain by clock leaf
# ---------------------------------------------------------------------------
# Chains keep the flops that stitching by location gave them. Once the tree
# is built, each chain visits one leaf net's flops after another, so that
# a shift path crosses between leaves only where the chain changes leaf.
# A direct QN to SI path from an early leaf into a late one fails hold on
# their skew (the lanes' gated leaves arrive up to 90 ps after the ungated
# register file's at the fast corner). Leaves are therefore visited from
# the latest to the earliest in steps of 15 ps, and south to north within
# a step, so that almost every change of leaf launches late and captures
# early, which costs setup only a little of a 909 ps period.

set reorder_block [ord::get_db_block]

# Load pins of a net, through buffers
proc reorder_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[reorder_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend loads $port
  }
  return $loads
}

# Scan input pin among the loads of a net, and the net it hangs on
proc reorder_next_scan_pin {net} {
  foreach load [reorder_loads $net] {
    if {[catch {$load getMTerm} mterm] == 0 && [$mterm getName] eq "SI"} {
      return $load
    }
  }
  return ""
}

# The last flop's output net of a chain, and the pin that joins it to the
# scan output. Repair can hang functional loads on a buffer of the scan
# output's path, so the join moves back only over buffers that drive
# nothing else.
proc reorder_tail {port} {
  set net [$port getNet]
  set attach $port
  set attach_net $net
  set shared 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      set shared 1
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {!$shared} {
      set attach $input
      set attach_net $net
    }
  }
  return [list $net $attach $attach_net]
}

# Fast-corner clock arrival of every register
set reorder_arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set reorder_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
  }
}
set reorder_step 15e-12

set reordered 0
set touched {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$reorder_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$reorder_block findBTerm "scan_out\[$chain\]"]
  lassign [reorder_tail $scan_out] tail_net tail_pin tail_attach_net

  # Walk the chain as stitched
  set first [reorder_next_scan_pin [$scan_in getNet]]
  set head_net [$first getNet]
  set flops {}
  set pin $first
  while {$pin ne ""} {
    set inst [$pin getInst]
    lappend flops $inst
    set output [[$inst findITerm QN] getNet]
    if {$output eq $tail_net} {
      break
    }
    set pin [reorder_next_scan_pin $output]
  }
  if {[[[lindex $flops end] findITerm QN] getNet] ne $tail_net} {
    error "scan_reorder: chain $chain does not end on scan_out\[$chain\]"
  }

  # Group by leaf net, leaves late to early then south to north, flops west to east
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    set time 0.0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
      set time [expr {$time + [dict get $reorder_arrival [$inst getName]]}]
    }
    set count [llength $members]
    set step [expr {int(floor($time / $count / $reorder_step))}]
    lappend keyed [list $step [expr {$sum / $count}] $leaf]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    set members {}
    foreach inst [dict get $groups [lindex $entry 2]] {
      lappend members [list {*}[$inst getLocation] $inst]
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend ordered [lindex $member 2]
    }
  }

  # Stitch in the new order
  set previous $head_net
  foreach inst $ordered {
    set scan_pin [$inst findITerm SI]
    set old_net [$scan_pin getNet]
    if {$old_net ne $previous} {
      $scan_pin disconnect
      $scan_pin connect $previous
      dict set touched $old_net 1
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {$previous ne $tail_net} {
    $tail_pin disconnect
    $tail_pin connect $previous
    dict set touched $tail_attach_net 1
  }
  incr reordered [llength $ordered]
  puts "scan_reorder: chain $chain, [llength $ordered] flops on [dict size $groups] leaves"
}

# Buffers left without a load by the new order
foreach net [dict keys $touched] {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      break
    }
    set driver [$output getInst]
    set input [[$driver findITerm A] getNet]
    puts "scan_reorder: [$driver getName] drives nothing, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "scan_reorder: $reordered flops"
