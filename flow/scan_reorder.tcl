# ---------------------------------------------------------------------------
# scan_reorder.tcl  Reorder each scan chain by clock leaf
# ---------------------------------------------------------------------------
# Chains keep the flops that stitching by location gave them. Once the tree
# is built, each chain visits one leaf net's flops after another, so that
# a shift path crosses between leaves only where the chain changes leaf.
# A direct QN to SI path between two leaves fails hold on their skew, and
# every such path would otherwise take hold buffers.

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

# Port or buffer pin that feeds a scan output, on the chain's last net
proc reorder_tail {port} {
  set net [$port getNet]
  set attach $port
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net $attach]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $net $attach]
    }
    set attach [$inst findITerm A]
    set net [$attach getNet]
  }
}

set reordered 0
set touched {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$reorder_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$reorder_block findBTerm "scan_out\[$chain\]"]
  lassign [reorder_tail $scan_out] tail_net tail_pin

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

  # Group by leaf net, leaves from south to north, flops west to east
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $leaf]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set members {}
    foreach inst [dict get $groups [lindex $entry 1]] {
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
    dict set touched $tail_net 1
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
