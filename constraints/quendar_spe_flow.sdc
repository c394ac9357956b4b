# ---------------------------------------------------------------------------
# quendar_spe_flow.sdc  Implementation constraints, scan enable left free
# ---------------------------------------------------------------------------
# Functional clocks and budgets. With scan_en free the clock gates pass the
# clock and the shift paths are timed, so hold repair also covers them.

set core_period  909
set mesh_period  1000
set reg_period   10000

set core_budget  360
set mesh_budget  500
set reg_budget   4000
set other_budget 360

set scan_enable  ""
set hold_resets  0

source constraints/quendar_spe_common.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_en only changes while the clocks run at shift speed, where its tree
# has 6 ns (a 10 ns period less the 4 ns budget). The bound gives it the same
# here, above the 360 ps input delay, from every clock it is timed against.
# Hold keeps its own check on the launch edge, so repair still covers it.
set_max_delay 6360 -from [get_ports scan_en]
