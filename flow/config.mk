# ---------------------------------------------------------------------------
# config.mk  Flow settings for quendar_spe, by stage
# ---------------------------------------------------------------------------

export DESIGN_NAME     = quendar_spe
export DESIGN_NICKNAME = quendar_spe
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE      ?= constraints/quendar_spe_flow.sdc

# The POST_CTS_TCL hook sources the SDC again, and ORFS unsets SDC_FILE by then
export QUENDAR_SDC    = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl

# Fakeram views: one typical Liberty each, read at both corners
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ---------------------------------------------------------------------------
# Timing corners (every stage after synthesis)
# ---------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core 280.368 x 175.23 um (1.6:1, 649 rows), margins keep the die at 1.6:1.
# Sized for 52% at floorplan from the frozen netlist (run 003): 73,351 cells
# placed with their scan flops, taps and 15,401 um2 of macros read 53.0% on a
# core of 643 rows, so the core grew to 649 rows.
export DIE_AREA  = 0 0 283.824 177.390
export CORE_AREA = 1.728 1.080 282.096 176.310

export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_PLACE_HALO    = 2.16 2.16
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/pdn_macro_stacks.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# The tree stage routes globally at its end (balance_grt.tcl), where the
# flow passes no routing layers; they go there under the project's names
export QUENDAR_MIN_ROUTING_LAYER     = $(MIN_ROUTING_LAYER)
export QUENDAR_MAX_ROUTING_LAYER     = $(MAX_ROUTING_LAYER)
export QUENDAR_MIN_CLK_ROUTING_LAYER = $(MIN_CLK_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = flow/post_place.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
# Leaves of 15 sinks within 15 um, so that no leaf reaches across a bank
# channel. This OpenROAD takes -balance_levels as obsolete (CTS-0132) and
# does nothing with it. -distance_between_buffers 30 moved each tree's
# buffer count by two to four and changed no tree's levels (run 021), so
# it is not set. Built without -no_obstruction_aware, the sweep clock's
# upper buffers stood in the channel under the synapse banks, one 150 um
# from its farthest load (run 026). With it none of them had a load over
# 100 um away, and on run 026's placement the global-route stage ended
# with the port registers +31.6 ps (core_clk) and -37.5 ps (mesh_clk) off
# the mean and hold met at FF, against -22.4 ps, +53.8 ps and -1.9 ps;
# setup read -27.1 ps against -15.0 (run 026's trials).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -sink_clustering_size 15 -sink_clustering_max_diameter 15 \
                  -buf_list BUFx12_ASAP7_75t_L -no_obstruction_aware
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/post_global_route.tcl

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = flow/post_final.tcl

# The platform ships no layout for the fakerams, which stay black boxes
export GDS_ALLOW_EMPTY = fakeram.*
