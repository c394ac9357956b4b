# ---------------------------------------------------------------------------
# quendar_spe_shift.sdc  Scan shift mode sign-off constraints
# ---------------------------------------------------------------------------

set core_period  10000
set mesh_period  10000
set reg_period   10000

set core_budget  4000
set mesh_budget  4000
set reg_budget   4000
set other_budget 4000

set scan_enable  1
set hold_resets  1

# Sign-off asks no more hold on the scan inputs than on other ports
set scan_in_hold_margin 0

source constraints/quendar_spe_common.sdc
