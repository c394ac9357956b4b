# ---------------------------------------------------------------------------
# check_mesh_link.tcl  Two flops per bit on each mesh link direction
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Buffers, inverters and delay cells pass a bit on unchanged
proc passes_through {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Flop D pins reached from a net, with the logic cells on the way
proc reached_flops {net logic depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [list [$inst getName] $logic]
      }
      continue
    }
    set count [expr {[passes_through $inst] ? $logic : $logic + 1}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reached_flops [$output getNet] $count [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Ports reached from a net through buffers and inverters only
proc reached_ports {net depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach port [$net getBTerms] {
    lappend found [$port getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![passes_through $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[reached_ports $output [expr {$depth + 1}]]
    }
  }
  return $found
}

# Link flops by stage and bit
set link_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_mesh_link/(w2e_first|w_out|e2w_first|e_out)\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
    dict set link_flops $stage $bit [$inst getName]
  }
}

proc flop_name {stage bit} {
  global link_flops
  if {[dict exists $link_flops $stage $bit]} {
    return [dict get $link_flops $stage $bit]
  }
  return ""
}

# Each bit: port, first flop, second flop, port
set failures {}
set bits 0
foreach {in_port first second out_port} {
  mesh_w_in w2e_first e_out mesh_e_out
  mesh_e_in e2w_first w_out mesh_w_out
} {
  for {set bit 0} {$bit < 144} {incr bit} {
    incr bits
    set first_name [flop_name $first $bit]
    set second_name [flop_name $second $bit]
    if {$first_name eq "" || $second_name eq ""} {
      lappend failures "$in_port\[$bit\]: link flops not found"
      continue
    }

    # Port to first flop: the reset gate at most
    set port [$block findBTerm "$in_port\[$bit\]"]
    set reached [reached_flops [$port getNet] 0 0]
    if {[llength $reached] != 1 || [lindex $reached 0 0] ne $first_name || [lindex $reached 0 1] > 1} {
      lappend failures "$in_port\[$bit\]: reaches {$reached}, not $first_name alone"
    }

    # First flop to second flop: the reset gate at most
    set first_out [[[$block findInst $first_name] findITerm QN] getNet]
    set reached [reached_flops $first_out 0 0]
    if {[llength $reached] != 1 || [lindex $reached 0 0] ne $second_name || [lindex $reached 0 1] > 1} {
      lappend failures "$first_name: reaches {$reached}, not $second_name alone"
    }

    # Second flop to port: buffers and inverters only. A chain may end on
    # the flop, so its scan output can share the path.
    set second_out [[[$block findInst $second_name] findITerm QN] getNet]
    set ports [lsearch -all -inline -not [reached_ports $second_out 0] {scan_out*}]
    if {$ports ne [list "$out_port\[$bit\]"]} {
      lappend failures "$second_name: drives ports {$ports}, not $out_port\[$bit\] alone"
    }
  }
}

foreach failure [lrange $failures 0 9] {
  puts "check_mesh_link: $failure"
}
if {[llength $failures]} {
  puts "check_mesh_link: FAIL, [llength $failures] of $bits bits"
  exit 1
}
puts "check_mesh_link: PASS, $bits bits of two flops each, no logic but the reset gate"
