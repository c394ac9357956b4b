# ---------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan flops into 16 chains by location
# ---------------------------------------------------------------------------
# Chains 0 to 12 take the core_clk flops, 13 and 14 the mesh_clk flops and
# 15 the reg_clk flops, so no chain crosses a domain and none needs a lockup.
# Each domain is cut into vertical stripes of equal flop count, one chain a
# stripe, walked up and down the stripe. SDFH has only QN, so every stage
# inverts; the pattern generator accounts for that.

set stitch_block [ord::get_db_block]
set stitch_chains {core_clk {0 12} mesh_clk {13 14} reg_clk {15 15}}

# Clock port of a flop, back through clock gates and buffers
proc stitch_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# Scan flops by clock
set stitch_flops {}
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend stitch_flops [stitch_clock_port $inst] [list $x $y $inst]
}

proc stitch_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

dict for {clock range} $stitch_chains {
  lassign $range first last
  set chain_count [expr {$last - $first + 1}]
  set flops [lsort -integer -index 0 [dict get $stitch_flops $clock]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$total * $chain / $chain_count}]
    set end [expr {$total * ($chain + 1) / $chain_count - 1}]
    set stripe [lrange $flops $start $end]

    # Serpentine: rows of about 2 um, alternate direction
    set ordered {}
    set row_index 0
    set rows [dict create]
    foreach flop [lsort -integer -index 1 $stripe] {
      dict lappend rows [expr {[lindex $flop 1] / 2000}] $flop
    }
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -integer -index 0 [dict get $rows $row]]
      if {$row_index % 2} {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
      incr row_index
    }

    set port [expr {$first + $chain}]
    set scan_in [$stitch_block findBTerm "scan_in\[$port\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$port\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $stitch_block "scan_in_$port"]
      $scan_in connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 2]
      stitch_connect [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the last flop's output takes the port over
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      odb::dbNet_destroy $old_net
    }
    puts "scan_stitch: chain $port on $clock, [llength $ordered] flops"
  }
}
