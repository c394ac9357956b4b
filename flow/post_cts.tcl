# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks on the register tree, then timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Leaf nets, clock gates, macro crossings and the balance of port
# registers: clock_balance.tcl
source flow/clock_balance.tcl

# Registers on nets that also drive buffers move to the nearest leaf net
# below them
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [buffer_loads $net] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set leaf [nearest_leaf $net $x $y]
    if {$leaf eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    incr lifted
    puts "post_cts: [$inst getName] from [$net getName] to [$leaf getName]"
  }
}
puts "post_cts: $lifted registers moved off buffer-driving clock nets"

# Each macro clock pin gets a buffer of its own, driven by the net that
# drives the nearest leaf's buffer, so that it arrives with that leaf's
# registers without loading them. A macro's clock pin is 25 fF against
# about 0.5 fF for a flop; hung on a shared leaf, it made that leaf's
# registers late (run 019: a leaf of sweep_clk carrying bank 5's clock
# pin arrived 109 ps after the mean, past sign-off's port-register bar).
set macro_count 0
dict for {inst_name net_name} $::macro_clock_nets {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set old_net [$block findNet $net_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set leaf [nearest_leaf $old_net $pin_x $pin_y]
  if {$leaf eq ""} {
    $clock_pin connect $old_net
    puts "post_cts: $inst_name clk on [$old_net getName], no leaf below it"
    continue
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr macro_count
  lassign [$leaf_buffer getLocation] x y
  lassign [own_clock_buffer macro_$macro_count $parent $x $y] buffer net
  $clock_pin connect $net
  puts "post_cts: $inst_name clk on [$buffer getName], driven by [$parent getName] beside [$leaf_buffer getName]"
}

# Port registers near the mean arrival
# Port budgets count from the mean clock arrival, and sign-off holds each
# register on a port path to a few tens of ps of it: late leaves first,
# then single registers (balance_registers in clock_balance.tcl).

# Plain budgets here, since the constraints are read once more after the
# balance (quendar_spe_common.sdc)
estimate_parasitics -placement
set ::clock_tree_built 1
set ::plain_budgets 1
read_sdc $::env(QUENDAR_SDC)
set ::plain_budgets 0
source flow/stage_report.tcl

set ::port_registers [port_registers]

# Late leaves
# A leaf net whose sinks arrive over 35 ps after the mean and which clocks
# a port register hangs its buffer one level higher, on the net that
# drives its parent buffer, when that net's driver is within 60 um and no
# macro lies between. At the tree of run 016's flow two leaves of
# core_clk_regs (the load port's request_wdata registers) and one of
# sweep_clk stood 47 to 56 ps late, past sign-off's bar of 45.5 ps, with
# no earlier leaf within reach of their registers.
set lifted_leaves 0
set lift_reach [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  lassign [leaf_arrivals $pins] mean leaves has_port
  dict for {net times} $leaves {
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$time - $mean < 35e-12 || ![dict exists $has_port $net] || [buffer_loads $net] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set grand [net_two_up [$driver getInst]]
    if {$grand eq ""} {
      continue
    }
    set grand_driver [$grand getFirstOutput]
    lassign [$input getAvgXY] found x y
    lassign [$grand_driver getAvgXY] found gx gy
    if {abs($gx - $x) + abs($gy - $y) > $lift_reach || [crosses_macro $x $y $gx $gy]} {
      puts "leaf: [$net getName] [format %+.1f [expr {($time - $mean) * 1e12}]] ps, [$grand getName] out of reach"
      continue
    }
    $input disconnect
    $input connect $grand
    incr lifted_leaves
    puts "leaf: [$net getName] [format %+.1f [expr {($time - $mean) * 1e12}]] ps off the $clock mean, its buffer now on [$grand getName]"
  }
}
puts "leaf: $lifted_leaves late leaves lifted a level"
estimate_parasitics -placement

balance_registers balance

source flow/scan_reorder.tcl

# Timing repair against the tree
# Port budgets follow the built tree, so the constraints are read again.
# The platform bars the HB delay cells with every *xp* cell. They give
# hold repair four times the delay of a BUFx2 per site, so they are freed
# for this repair alone.
estimate_parasitics -placement
read_sdc $::env(QUENDAR_SDC)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
source flow/hold_leftovers.tcl
source flow/eco_hold_cells.tcl
eco_unshare_hold_cells
eco_shrink_hold_cells
estimate_parasitics -placement
source flow/hold_leftovers.tcl
detailed_placement
check_placement -verbose
global_connect

# A port's name left on an internal net (port_net_names.tcl)
source flow/port_net_names.tcl
rename_port_nets

estimate_parasitics -placement
stage_report cts

# Port registers balanced again on global-route estimates
source flow/balance_grt.tcl
