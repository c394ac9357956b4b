# ---------------------------------------------------------------------------
# floorplan_rail_unstacked.tcl  Bad input: a macro rail without stacks
# ---------------------------------------------------------------------------
# openroad -exit tests/cases/floorplan_rail_unstacked.tcl with STRAY_IN and
# STRAY_OUT; check_floorplan.tcl must then fail on STRAY_OUT.

read_db $::env(STRAY_IN)
set block [ord::get_db_block]

# Lowest VSS rail of the pre-trace macro
set macro [$block findInst u_pre_unit/u_pre_trace/u_macro]
set rail ""
foreach pair [[$macro findITerm VSS] getGeometries] {
  lassign $pair layer box
  if {[$layer getName] eq "M4" && ($rail eq "" || [$box yMin] < [$rail yMin])} {
    set rail $box
  }
}

set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    lassign [$box getViaXY] x y
    if {$x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "floorplan_rail_unstacked: $removed vias removed"
write_db $::env(STRAY_OUT)
