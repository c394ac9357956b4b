# ---------------------------------------------------------------------------
# port_net_owners.tcl  Each port's net carries the port's name
# ---------------------------------------------------------------------------
# A netlist writer joins a port only to the net of its own name. The
# global-route stage's port buffers (port_buffers.tcl) move the port to a
# net of their own naming, so run 041's first final netlist left
# scan_in[15] unread and the buffer's input undriven, while the database
# held them joined. Each port's net takes the port's name here once
# rename_port_nets has freed it.

proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    if {[llength [$net getBTerms]] > 1} {
      puts "port_net_owners: [$net getName] joins [llength [$net getBTerms]] ports, left as it is"
      continue
    }
    if {[$block findNet $name] ne "NULL"} {
      error "port_net_owners: port $name is on [$net getName], and a net $name exists"
    }
    puts "port_net_owners: net [$net getName] renamed $name"
    $net rename $name
    incr renamed
  }
  puts "port_net_owners: $renamed nets renamed"
}
