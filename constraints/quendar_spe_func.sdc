# ---------------------------------------------------------------------------
# quendar_spe_func.sdc  Functional mode sign-off constraints
# ---------------------------------------------------------------------------

set core_period  909
set mesh_period  1000
set reg_period   10000

set core_budget  360
set mesh_budget  500
set reg_budget   4000
set other_budget 360

set scan_enable  0
set hold_resets  0

# Sign-off asks no more hold on the scan inputs than on other ports
set scan_in_hold_margin 0

source constraints/quendar_spe_common.sdc
