# ---------------------------------------------------------------------------
# pre_cts.tcl  Take the macro clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins come off here and go back onto the
# register tree after it is built (post_cts.tcl).

set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  $clock_pin disconnect
}
puts "pre_cts: [dict size $::macro_clock_nets] macro clock pins taken off the tree"
