# ---------------------------------------------------------------------------
# port_net_names.tcl  No net keeps a port's name once the port has left it
# ---------------------------------------------------------------------------
# A repair that buffers a port's net may move the port to a new net and
# leave the port's name on the internal half. A netlist written from the
# database then gives that internal net the port's name, and the two nets
# become one. In run 032 the tree stage left scan_out[14] so, and the
# final netlist had two drivers on the port, two mesh link registers
# unequal to synthesis and one mesh_w_out bit wrong in every gate-level
# run. Each such net is renamed <port>_internal here.

proc rename_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$bterm getNet] eq $net} {
      continue
    }
    set new "${name}_internal"
    set k 0
    while {[$block findNet $new] ne "NULL"} {
      set new "${name}_internal[incr k]"
    }
    puts "port_net_names: net $name renamed $new (port $name is on [[$bterm getNet] getName])"
    $net rename $new
    incr renamed
  }
  puts "port_net_names: $renamed nets renamed"
}
