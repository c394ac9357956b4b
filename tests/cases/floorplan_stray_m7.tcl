# ---------------------------------------------------------------------------
# floorplan_stray_m7.tcl  Bad input: a VSS stripe on M7 outside every macro
# ---------------------------------------------------------------------------
# openroad -exit tests/cases/floorplan_stray_m7.tcl with STRAY_IN and
# STRAY_OUT; check_floorplan.tcl must then fail on STRAY_OUT.

read_db $::env(STRAY_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer M7]
set x [expr {round(140.0 * $dbu)}]
odb::dbSBox_create $swire $layer $x [expr {round(20.0 * $dbu)}] [expr {$x + round(0.16 * $dbu)}] [expr {round(40.0 * $dbu)}] STRIPE
write_db $::env(STRAY_OUT)
