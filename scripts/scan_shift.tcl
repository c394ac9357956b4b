# ---------------------------------------------------------------------------
# scan_shift.tcl  Netlist and scan chain list for the shift simulation
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

set db_file  $::env(SCAN_DB)
set out_dir  $::env(SCAN_DIR)
set chain_count 16

if {[catch {read_db $db_file} message]} {
  fail "cannot load $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no block in $db_file"
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Masters without signal pins (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/quendar_spe.v

set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $physical} {
    dict set used $name 1
  }
}
set cell_file [open $out_dir/cells.txt w]
puts $cell_file [join [lsort [dict keys $used]] \n]
close $cell_file

# ---------------------------------------------------------------------------
# Chain walk
# ---------------------------------------------------------------------------

# Loads of a net as {object kind}, through buffers and inverters
proc shift_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[shift_loads $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $iterm pin]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [list $port port]
  }
  return $loads
}

# Clock port of a flop, back through the tree and the clock gates
set clock_of_net {}
proc shift_clock_port {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    lappend path $net
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "[$inst getName] has an undriven clock net [$net getName]"
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      fail "clock of [$inst getName] stops at [$gate getName]"
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    fail "clock of [$inst getName] is not connected"
  }
  foreach visited $path {
    dict set clock_of_net $visited $port
  }
  return $port
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_file [open $out_dir/chains.txt w]
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }

  set length 0
  set clock ""
  set seen {}
  while {1} {
    set pins {}
    set ports {}
    foreach load [shift_loads $net] {
      lassign $load object kind
      if {$kind eq "pin"} {
        lappend pins $object
      } else {
        lappend ports [$object getName]
      }
    }
    set at_end [expr {"scan_out\[$chain\]" in $ports}]
    if {[llength $pins] > 1 || ([llength $pins] && $at_end)} {
      fail "chain $chain forks at net [$net getName]"
    }
    if {[llength $pins] == 0} {
      if {!$at_end} {
        fail "chain $chain ends at net [$net getName], not on scan_out\[$chain\]"
      }
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $seen $inst]} {
      fail "chain $chain loops at [$inst getName]"
    }
    dict set seen $inst 1
    set port [shift_clock_port $inst]
    if {$clock eq ""} {
      set clock $port
    } elseif {$port ne $clock} {
      fail "chain $chain mixes $clock and $port at [$inst getName]"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName], QN open"
    }
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }

  puts $chain_file "$chain $clock $length"
  incr on_chains $length
}
close $chain_file

puts "scan_shift: database [file tail $db_file], [dict size $used] cell types, $scan_flops scan flops, $on_chains on $chain_count chains"
if {$on_chains != $scan_flops} {
  fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
