# ---------------------------------------------------------------------------
# Makefile  Quendar-SPE implementation flow
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= build/pd
FLOW_VARIANT ?= base
NUM_CORES    ?= 8

# The platform's fast RVT library for XOR2, XNOR2 and HAxp5 has an
# unconditional non-unate arc that its slow library lacks (STA-1111 in
# every session's log). With the slow corner loaded first (CORNERS in
# flow/config.mk), the timer takes the fast corner's arcs of those cells
# from the slow library's set: on run 024's final database it read hold
# on g_lane[3].u_lane/product_s3[0][6] at +1.6 ps where a session with only
# the fast corner, like sign-off's, read -0.97 ps (XNOR2x2 _3881_ at 23.9 ps
# against 18.1). Loaded fast first, the same database read -0.97 ps at the
# fast corner and the same worst setup (+5.8 ps) at the slow one; its
# slow-corner hold through that cell read 68.0 ps against 111.3, the
# pessimistic side. The steps from the global route on, where hold is
# repaired last, load the corners in that order; placement and the clock
# tree keep the slow corner first.
LATE_CORNERS = fast slow

# The platform assigns its own list, so the whole list goes on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)

RESULTS = $(WORK_HOME)/results/asap7/quendar_spe/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/quendar_spe/$(FLOW_VARIANT)
LOGS    = $(WORK_HOME)/logs/asap7/quendar_spe/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route final gds plain-cts-sdc clean-flow clock-drift ci-place check-constraints check-floorplan check-floorplan-stray check-mesh-stray report-place ir-early bumps picture

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth floorplan place cts:
	$(ORFS) $@

# From the global route on, the fast corner is loaded first (LATE_CORNERS,
# above); each step runs after the one before it, so that the earlier
# stages keep the slow corner first
grt: plain-cts-sdc
route: grt
final gds: route
grt route final gds:
	$(ORFS) CORNERS='$(LATE_CORNERS)' $@

# The global-route stage reads the SDC again after its balance, and
# OpenSTA crashes in its next arrival search once an input delay with a
# reference pin is replaced (run 026: signal 11 in
# enqueueRefPinInputDelays). The tree stage's SDC, which that stage
# loads, is kept without reference pins; each budget then counts from
# its clock's edge until the stage reads the SDC.
plain-cts-sdc: cts
	if grep -q -- -reference_pin $(RESULTS)/4_cts.sdc; then \
	  sed -i -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(RESULTS)/4_cts.sdc; \
	fi

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/quendar_spe/$(FLOW_VARIANT)

# ---------------------------------------------------------------------------
# Checks on the placed database
# ---------------------------------------------------------------------------

# Each constraint file in a session of its own; the shift mode holds scan_en
# at 1, which stops OpenSTA at the clock gates, so only its names are checked
check-constraints: place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(RESULTS)/3_place.sdc CHECK_UNCONSTRAINED=1 CHECK_LAYOUT=1 \
	  $(ORFS) run RUN_SCRIPT=scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_flow
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/quendar_spe_func.sdc CHECK_UNCONSTRAINED=1 \
	  $(ORFS) run RUN_SCRIPT=scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_func
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/quendar_spe_shift.sdc CHECK_UNCONSTRAINED=0 \
	  $(ORFS) run RUN_SCRIPT=scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift

check-floorplan: place
	CHECK_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNCHRONIZERS=$(RESULTS)/synchronizers.txt \
	  $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_STAGE=place CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNCHRONIZERS=$(RESULTS)/synchronizers.txt \
	  $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_place

ci-place: check-constraints check-floorplan

# Bad inputs: the case script spoils a copy of the placed database, and the
# floorplan check must then fail on it
define stray_check
	mkdir -p build/stray
	STRAY_IN=$(RESULTS)/3_place.odb STRAY_OUT=build/stray/$(2) \
	  openroad -no_init -no_splash -threads 1 -exit $(1)
	! CHECK_DB=build/stray/$(2) CHECK_STAGE=place CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNCHRONIZERS=$(RESULTS)/synchronizers.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
endef

# An M7 supply stripe outside the macros
check-floorplan-stray: place
	$(call stray_check,tests/cases/floorplan_stray_m7.tcl,3_place_stray.odb)

# A mesh link flop outside its edge column
check-mesh-stray: place
	$(call stray_check,tests/cases/mesh_column_stray.tcl,3_place_mesh.odb)

# ---------------------------------------------------------------------------
# Reports, early analysis and pictures
# ---------------------------------------------------------------------------

# Cells, Vt mix and slack at global placement
report-place: place
	REPORT_DB=$(RESULTS)/3_3_place_gp.odb REPORT_SDC=$(RESULTS)/3_place.sdc \
	  $(ORFS) run RUN_SCRIPT=scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Leaf arrivals at placement and at global-route estimates, one thread
clock-drift:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  run RUN_SCRIPT=scripts/clock_drift.tcl RUN_LOG_NAME_STEM=clock_drift

ir-early: place
	IR_DB=$(RESULTS)/3_place.odb IR_SDC=$(RESULTS)/3_place.sdc IR_REPORT=$(REPORTS)/ir_early.rpt \
	  IR_SOURCES=signoff/quendar_spe_bumps.toml \
	  $(ORFS) run RUN_SCRIPT=scripts/ir_early.tcl RUN_LOG_NAME_STEM=ir_early

# Feed points under the bump pads, for the drop analysis and sign-off
bumps: floorplan
	BUMPS_DB=$(RESULTS)/2_floorplan.odb BUMPS_FILE=signoff/quendar_spe_bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

picture: place
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(REPORTS)/placement_boxes.csv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/picture.tcl
	klayout -zz -r scripts/picture.py -rd boxes=$(REPORTS)/placement_boxes.csv -rd png=$(WORK_HOME)/quendar_spe_placed.png

# ---------------------------------------------------------------------------
# Sign-off runs and the landing check
# ---------------------------------------------------------------------------

SIGNOFF = signoff run signoff/quendar_spe.toml -j $(NUM_CORES)

.PHONY: bench ci-function ci-early ci

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database, in every mode and corner
ci-early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci: ci-function reset-xcheck ci-place ci-early

# ---------------------------------------------------------------------------
# Reset X check and Vt mix
# ---------------------------------------------------------------------------

XCHECK_BENCH ?= tests/cases/reset_xcheck_tb.sv
VT_DB        ?= $(RESULTS)/3_place.odb
VT_LIMIT     ?= 32

.PHONY: reset-xcheck vt-share

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh $(XCHECK_BENCH)

vt-share:
	VT_DB=$(VT_DB) VT_LIMIT=$(VT_LIMIT) openroad -no_init -no_splash -threads 1 -exit scripts/vt_share.tcl

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------
# Every check runs even when one before it fails, and the target fails if
# any did.

FINAL_DB = $(RESULTS)/6_final.odb

.PHONY: layout signoff signoff-run signoff-scripts check-final

# Timing repair on the routed database (with ECO=1), then fill, final
# report and GDS. Each step runs again only when the one before it is
# newer. The repair's netlist edits (flow/eco_hold_cells.tcl) also run at
# the tree and global-route stages; its detailed routing works on the
# whole block and takes about as long as routing from scratch, and it has
# not yet run to its end, so it is left out unless asked for.
#
# Threshold-voltage swaps on the routed database (flow/eco_vt.tcl) run in
# every layout: they change masters only, within one footprint, so no
# wire is routed again.
ECO ?= 0

layout: route
	if [ "$(ECO)" = 1 ]; then \
	  test $(RESULTS)/5_4_eco.done -nt $(RESULTS)/5_3_fillcell.odb || \
	  { $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco && touch $(RESULTS)/5_4_eco.done; }; \
	else \
	  touch -r $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco.done; \
	fi
	test $(RESULTS)/5_5_eco_vt.done -nt $(RESULTS)/5_4_eco.done || \
	  { $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=flow/eco_vt_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_extract && \
	    $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt && touch $(RESULTS)/5_5_eco_vt.done; }
	test $(RESULTS)/6_final.gds -nt $(RESULTS)/5_5_eco_vt.done || $(ORFS) CORNERS='$(LATE_CORNERS)' do-finish do-gds

signoff: layout
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) --out build/signoff/full

signoff-scripts: reset-xcheck check-final scan-shift power-loads ir-margin
	$(MAKE) --no-print-directory vt-share VT_DB=$(FINAL_DB)

# Drop per rail at 1.25 times full load, from the whole run's drop results
IR_RUN ?= build/signoff/full

.PHONY: ir-margin

ir-margin:
	python3 scripts/ir_margin.py $(IR_RUN)

check-final:
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=final CHECK_CONFIG=flow/config.mk \
	  CHECK_SYNCHRONIZERS=$(RESULTS)/synchronizers.txt \
	  $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

SCAN_DB  ?= $(RESULTS)/6_final.odb
SCAN_DIR ?= build/scan_shift

.PHONY: scan-shift scan-shift-bad

scan-shift:
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) scripts/scan_shift.sh

scan-shift-bad: scan-shift
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(SCAN_DB) SCAN_GOOD_DIR=$(SCAN_DIR) SCAN_BAD_DIR=$(SCAN_DIR)_bad \
	  tests/cases/scan_shift_bad.sh

# ---------------------------------------------------------------------------
# Power at the three loads
# ---------------------------------------------------------------------------

POWER_DB    ?= $(RESULTS)/6_final.odb
POWER_SPEF  ?= $(RESULTS)/6_final.spef
POWER_DIR   ?= build/power_loads
POWER_LOADS ?=

.PHONY: power-loads

power-loads:
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) POWER_LOADS=$(POWER_LOADS) \
	  FLOW_HOME=$(FLOW_HOME) scripts/power_loads.sh

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff

.PHONY: handoff

handoff:
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF_DIR)/
	cp constraints/quendar_spe_common.sdc constraints/quendar_spe_func.sdc constraints/quendar_spe_shift.sdc $(HANDOFF_DIR)/
	HANDOFF_CORNER=slow HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(ORFS) run RUN_SCRIPT=scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_slow
	HANDOFF_CORNER=fast HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(ORFS) run RUN_SCRIPT=scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_fast
