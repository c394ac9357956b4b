# ---------------------------------------------------------------------------
# port_buffers.tcl  A buffer between every data port and the logic
# ---------------------------------------------------------------------------
# The flow's buffer_ports runs before global placement, when the scan
# ports are still unconnected: the scan stitch (scan_stitch.tcl) joins
# scan_in to a chain's first SI pin and scan_out to its last flop's output
# afterwards, with no buffer between. In run 040 scan_in[15] stayed so to
# the end and failed sign-off's port_buffers check; the other scan ports
# had picked up a hold or repair buffer by then. At the end of the
# global-route stage, each data port whose net still meets anything but a
# buffer gets a BUFx2 by the port: for an input the port drives the
# buffer and the buffer the old net, for an output the old net drives the
# buffer and the buffer the port. Clock ports are the tree's. The stages
# up to the tree are left as they were, so that they give run 040's
# databases again.
# Returns the number of buffers.

set ::port_buffer_cell BUFx2_ASAP7_75t_L

proc port_buffers {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  if {$master eq "NULL"} {
    error "port_buffers: no $::port_buffer_cell in the libraries"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set count 0
  set index 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [dict exists $clock_ports $name]
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell isBlock] || (![string match BUF* [$cell getName]]
                              && ![string match HB* [$cell getName]])} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # By the port, inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    while {[$block findInst ${tag}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master ${tag}_$index]
    set port_net [odb::dbNet_create $block ${tag}_net_$index]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
    } else {
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "port_buffers: %s meets logic, %s put in at (%.1f, %.1f)" \
      $name [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
    incr count
  }
  puts "port_buffers: $count buffers put in ($tag)"
  return $count
}
