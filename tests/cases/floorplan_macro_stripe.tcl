# ---------------------------------------------------------------------------
# floorplan_macro_stripe.tcl  Bad input: a VDD stripe on M7 over a macro
# ---------------------------------------------------------------------------
# openroad -exit tests/cases/floorplan_macro_stripe.tcl with STRAY_IN and
# STRAY_OUT; check_floorplan.tcl must then fail on STRAY_OUT.

read_db $::env(STRAY_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro [$block findInst {u_syn_array/g_bank\[0\].u_syn_bank/u_macro}]
set outline [$macro getBBox]
set x [expr {([$outline xMin] + [$outline xMax]) / 2}]

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x [$outline yMin] \
  [expr {$x + round(0.032 * $dbu)}] [$outline yMax] STRIPE
write_db $::env(STRAY_OUT)
