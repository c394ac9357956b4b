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

# Hold on the scan inputs with 20 ps more than sign-off asks. Their first
# flops are port registers, clocked up to 25 ps after the mean arrival
# that the budgets count from, and the global-route estimates read these
# long port wires slow: run 032's worst hold path at sign-off,
# scan_in[11] to u_load_port/request_wdata[96]/SI, -7.35 ps at SS, had at
# least +10.9 ps at the global-route stage (runs 022 and 023 missed on
# scan_in[5] the same way). The scan inputs' setup room is over 500 ps.
# The flow's hold figures on these paths read 20 ps below sign-off's.
set scan_in_hold_margin 20

source constraints/quendar_spe_common.sdc

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_en only changes while the clocks run at shift speed, where its tree
# has 6 ns (a 10 ns period less the 4 ns budget). The bound gives it the same
# here, above the 360 ps input delay, from every clock it is timed against.
# Hold keeps its own check on the launch edge, so repair still covers it.
set_max_delay 6360 -from [get_ports scan_en]
