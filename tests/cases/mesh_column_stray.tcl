# ---------------------------------------------------------------------------
# mesh_column_stray.tcl  Bad input: one mesh link flop out of its column
# ---------------------------------------------------------------------------
# openroad -exit tests/cases/mesh_column_stray.tcl with STRAY_IN and
# STRAY_OUT; check_floorplan.tcl must then fail on STRAY_OUT.

read_db $::env(STRAY_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match "u_mesh_link/w2e_first*" [$inst getName]]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
    puts "mesh_column_stray: [$inst getName] moved to the middle of the core"
    break
  }
}
write_db $::env(STRAY_OUT)
