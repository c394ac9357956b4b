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

# A stage runs again only when its key changes. The key is a hash of the
# settings and scripts the stage reads, of the constraints and RTL where
# they are read, and of the files it takes from the stage before
# (scripts/stage_key.py); dates play no part. The check exits 3 when the
# stage must run, and any other failure stops the build. ORFS's do-
# targets run the steps without ORFS's own date checks.
KEY       = python3 scripts/stage_key.py $(RESULTS)
ORFS_LATE = $(ORFS) CORNERS='$(LATE_CORNERS)'

.PHONY: eco vt stage-keys check-stage-keys

synth:
	@$(KEY) check synth -- $(ORFS) || { test $$? = 3 && \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(KEY) record synth; }

floorplan: synth
	@$(KEY) check floorplan -- $(ORFS) || { test $$? = 3 && \
	  $(ORFS) do-floorplan && \
	  $(KEY) record floorplan; }

place: floorplan
	@$(KEY) check place -- $(ORFS) || { test $$? = 3 && \
	  $(ORFS) do-place && \
	  $(KEY) record place; }

# The global-route stage reads the SDC again after its balance, and
# OpenSTA crashes in its next arrival search once an input delay with a
# reference pin is replaced (run 026: signal 11 in
# enqueueRefPinInputDelays). The tree stage's SDC, which that stage
# loads, is kept without reference pins; each budget then counts from
# its clock's edge until the stage reads the SDC.
PLAIN_CTS_SDC = sed -i -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(RESULTS)/4_cts.sdc

plain-cts-sdc:
	$(PLAIN_CTS_SDC)

cts: place
	@$(KEY) check cts -- $(ORFS) || { test $$? = 3 && \
	  $(ORFS) do-cts && \
	  $(PLAIN_CTS_SDC) && \
	  $(KEY) record cts; }

# From the global route on, the fast corner is loaded first (LATE_CORNERS,
# above)
grt: cts
	@$(KEY) check grt -- $(ORFS_LATE) || { test $$? = 3 && \
	  $(ORFS_LATE) do-5_1_grt && \
	  $(KEY) record grt; }

route: grt
	@$(KEY) check route -- $(ORFS_LATE) || { test $$? = 3 && \
	  $(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(KEY) record route; }

# The routed database passes on to the Vt step unchanged. The key and
# the copy stay as a stage of their own, so that the keys of the later
# stages are those of the builds before. Two repairs of the routed
# database stay in the tree and no target calls them: flow/eco_repair.tcl
# with flow/eco_detail_route.tcl (bare ports and far-load slew; it routes
# every signal net again, which cost run 040 28 to 38 ps of setup), which
# ran as `make layout ECO=1` at commit 94f657b, and flow/eco_route.tcl
# (hold and setup cells), which ran so up to commit 7bf116f.
ECO_STEPS = cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco.odb && \
  cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_4_eco.sdc

eco: route
	@$(KEY) check eco --eco 0 -- $(ORFS_LATE) || { test $$? = 3 && \
	  $(ECO_STEPS) && \
	  $(KEY) record eco; }

# Threshold-voltage swaps on the routed database (flow/eco_vt.tcl), in
# every layout: they change masters only, within one footprint, so no
# wire is routed again. The swaps also read and write 5_route.odb, which
# is first set back to the repair stage's result.
vt: eco
	@$(KEY) check vt -- $(ORFS_LATE) || { test $$? = 3 && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && \
	  cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc && \
	  $(ORFS_LATE) run RUN_SCRIPT=flow/eco_vt_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_extract && \
	  $(ORFS_LATE) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt && \
	  $(KEY) record vt; }

final: vt
	@$(KEY) check final -- $(ORFS_LATE) || { test $$? = 3 && \
	  $(ORFS_LATE) do-finish && \
	  $(KEY) record final; }

gds: final
	@$(KEY) check gds -- $(ORFS_LATE) || { test $$? = 3 && \
	  $(ORFS_LATE) do-gds && \
	  $(KEY) record gds; }

# Keys for a build folder made before the stages were keyed. The results
# present are taken as made from this checkout's files, up to the first
# stage with a file missing, so it is run only on a folder known to match.
stage-keys:
	$(KEY) adopt synth floorplan place cts -- $(ORFS)
	$(KEY) adopt grt route eco vt final gds --eco 0 -- $(ORFS_LATE)

# Bad inputs: a database changed under its old date, an unreadable key
STAGE_KEY_CASES ?= build/stage_key_cases

check-stage-keys:
	FLOW_HOME=$(FLOW_HOME) tests/cases/stage_key_bad.sh $(STAGE_KEY_CASES)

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

ci-place: check-constraints check-floorplan check-mesh-link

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

# An internal net named after a port (flow/port_net_names.tcl)
.PHONY: check-port-net-stray

check-port-net-stray: place
	$(call stray_check,tests/cases/port_net_name.tcl,3_place_port_net.odb)

# A mesh link flop outside its edge column
check-mesh-stray: place
	$(call stray_check,tests/cases/mesh_column_stray.tcl,3_place_mesh.odb)

# A supply stripe on M7 over a macro, and a macro rail without its stacks
.PHONY: check-macro-stripe-stray check-rail-stray

check-macro-stripe-stray: place
	$(call stray_check,tests/cases/floorplan_macro_stripe.tcl,3_place_macro_stripe.odb)

check-rail-stray: place
	$(call stray_check,tests/cases/floorplan_rail_unstacked.tcl,3_place_rail.odb)

# Mesh link: two flops per bit each way, the reset gate the only logic
LINK_DB ?= $(RESULTS)/3_place.odb

.PHONY: check-mesh-link check-mesh-link-bad

check-mesh-link:
	CHECK_DB=$(LINK_DB) openroad -no_init -no_splash -threads 1 -exit scripts/check_mesh_link.tcl

# A logic cell between two link flops must fail it
check-mesh-link-bad:
	mkdir -p build/stray
	STRAY_IN=$(LINK_DB) STRAY_OUT=build/stray/link_gate.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/mesh_link_extra_gate.tcl
	! CHECK_DB=build/stray/link_gate.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_mesh_link.tcl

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

# Worst setup paths at SS by unit and dominant part, on the routed database
# before the Vt swaps and on the global-route stage's database.
# SETUP_RESULTS may name another run's results folder.
SETUP_RESULTS ?= $(RESULTS)
SETUP_PATHS   ?= 20

.PHONY: setup-classes

setup-classes:
	SETUP_DB=$(SETUP_RESULTS)/5_3_fillcell.odb SETUP_SPEF=$(SETUP_RESULTS)/5_5_eco_vt.spef \
	  SETUP_SDC=$(SETUP_RESULTS)/5_route_plain.sdc SETUP_REREAD_SDC=1 SETUP_PATHS=$(SETUP_PATHS) \
	  SETUP_REPORT=$(abspath $(REPORTS))/setup_classes_route.txt \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=scripts/setup_classes.tcl RUN_LOG_NAME_STEM=setup_classes_route
	SETUP_DB=$(SETUP_RESULTS)/5_1_grt.odb SETUP_SDC=$(SETUP_RESULTS)/5_1_grt.sdc SETUP_PATHS=$(SETUP_PATHS) \
	  SETUP_REPORT=$(abspath $(REPORTS))/setup_classes_grt.txt \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=scripts/setup_classes.tcl RUN_LOG_NAME_STEM=setup_classes_grt

# Global-route estimates against extraction, net by net, on a routed
# variant: the global route that 5_1_grt.odb keeps (RC_FROM_GUIDES=0 routes
# it afresh; with RC_CLOCK_LAYER_FILE, for example flow/parasitics_clock.tcl,
# the clock nets are estimated with their own layer values), an extraction of
# 5_3_fillcell.odb as sign-off extracts, and the slack and clock arrival
# of each (scripts/rc_compare.tcl), then the layer fit
# (scripts/rc_compare.py) against 6_final.def's routed wire
RC_DIR = $(REPORTS)/rc
RC_FROM_GUIDES ?= 1
PLAIN_SDC = sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//'

.PHONY: rc-compare check-rc-compare-bad

rc-compare:
	mkdir -p $(RC_DIR)
	$(PLAIN_SDC) $(RESULTS)/5_1_grt.sdc > $(RESULTS)/5_1_grt_plain.sdc
	$(PLAIN_SDC) $(RESULTS)/5_route.sdc > $(RESULTS)/5_route_plain.sdc
	RC_DIR=$(RC_DIR) RC_STAGE=grt RC_FROM_GUIDES=$(RC_FROM_GUIDES) RC_DB=5_1_grt.odb RC_SDC=5_1_grt_plain.sdc RC_MODE_SDC=constraints/quendar_spe_func.sdc \
	  $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=scripts/rc_compare.tcl RUN_LOG_NAME_STEM=rc_grt
	RC_DIR=$(RC_DIR) RC_STAGE=extract RC_DB=5_3_fillcell.odb RC_SDC=5_route_plain.sdc \
	  $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=scripts/rc_compare.tcl RUN_LOG_NAME_STEM=rc_extract
	RC_DIR=$(RC_DIR) RC_STAGE=routed RC_DB=5_3_fillcell.odb RC_SDC=5_route_plain.sdc RC_MODE_SDC=constraints/quendar_spe_func.sdc \
	  $(ORFS) CORNERS='$(LATE_CORNERS)' run RUN_SCRIPT=scripts/rc_compare.tcl RUN_LOG_NAME_STEM=rc_routed
	python3 scripts/rc_compare.py $(RC_DIR)/grt_slow.spef $(RC_DIR)/routed.spef $(RC_DIR)/grt.guide \
	  $(RESULTS)/6_final.def $(RC_DIR)/clock_nets.txt | tee $(RC_DIR)/rc_compare.txt

# A SPEF without nets must stop the comparison
check-rc-compare-bad:
	! python3 scripts/rc_compare.py tests/cases/rc_compare_no_nets.spef tests/cases/rc_compare_no_nets.spef \
	  /dev/null /dev/null /dev/null
	! python3 scripts/spef_merge.py tests/cases/rc_compare_no_nets.spef tests/cases/rc_compare_no_nets.spef \
	  tests/cases/spef_merge_nets.txt /dev/null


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

# The BIST runs with their faults on the wrong macros must fail, on the
# bench that ci-function built
BIST_BENCH ?= build/signoff/function

.PHONY: check-bist-fault-bad

check-bist-fault-bad:
	BENCH_OUT=$(BIST_BENCH) tests/cases/bist_fault_bad.sh

ci: ci-function check-bist-fault-bad reset-xcheck ci-place ci-early check-stage-keys path-excerpts-bad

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

# Route, timing repair and Vt swaps on the routed database, fill, final
# report and GDS, each stage keyed on its inputs (Flow stages, above)
layout: gds

# The hand-off views come first: sign-off compares the committed LEF and
# Liberty views with the ones rebuilt from this database
signoff: layout
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	exit $$status

# SIGNOFF_RUN_ARGS=--record on make's command line writes runs/signoff.csv
# from the whole run's figures (committed by hand, from a run that passes)
SIGNOFF_RUN_ARGS ?=

signoff-run:
	$(SIGNOFF) $(SIGNOFF_RUN_ARGS) --out build/signoff/full

signoff-scripts: reset-xcheck check-final scan-shift power-loads ir-margin
	$(MAKE) --no-print-directory vt-share VT_DB=$(FINAL_DB)
	$(MAKE) --no-print-directory check-mesh-link LINK_DB=$(FINAL_DB)

# Drop per rail at 1.25 times full load: the grid solved on the power of
# power-loads (ir-loads), and the whole run's drop results scaled
IR_RUN ?= build/signoff/full

.PHONY: ir-margin

ir-margin: ir-loads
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

POWER_DB      ?= $(RESULTS)/6_final.odb
POWER_SPEF    ?= $(RESULTS)/6_final.spef
POWER_DIR     ?= build/power_loads
POWER_LOADS   ?=
POWER_RUN     ?=
POWER_THREADS ?= 3

POWER_ENV = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_RUN=$(POWER_RUN) \
            POWER_THREADS=$(POWER_THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: power-loads ir-loads power-loads-bad ir-loads-bad ir-margin-bad

power-loads:
	$(POWER_ENV) POWER_DIR=$(POWER_DIR) POWER_LOADS=$(POWER_LOADS) scripts/power_loads.sh

# Drop per rail at each load and at 1.25 times full load, from the power of
# each instance that power-loads wrote, and a drop map of each rail
ir-loads:
	IR_DB=$(POWER_DB) IR_POWER=$(POWER_DIR) IR_RUN=$(POWER_RUN) IR_THREADS=$(POWER_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) scripts/ir_loads.sh

# Bad inputs, each of which must fail its check. The idle row dumps a full
# sweep; the bench built by power-loads is linked in when there is one, to
# save its build.
power-loads-bad:
	mkdir -p $(POWER_DIR)_bad
	if [ -x $(POWER_DIR)/gate/Vpower_window ]; then \
	  rm -rf $(POWER_DIR)_bad/gate && cp -al $(POWER_DIR)/gate $(POWER_DIR)/quendar_spe.v $(POWER_DIR)/quendar_spe_sim.v $(POWER_DIR)_bad/; \
	fi
	! $(POWER_ENV) POWER_DIR=$(POWER_DIR)_bad POWER_LOADS=tests/cases/power_loads_idle_as_full.tsv \
	  scripts/power_loads.sh > $(POWER_DIR)_bad/result.log 2>&1
	grep 'FAIL, idle load reads' $(POWER_DIR)_bad/result.log

# The grid fed at one bump per rail, at 1.25 times full load
ir-loads-bad:
	mkdir -p $(POWER_DIR)_one_bump
	python3 tests/cases/ir_one_bump.py signoff/quendar_spe_bumps.toml > $(POWER_DIR)_one_bump/one_bump.toml
	! IR_DB=$(POWER_DB) IR_POWER=$(POWER_DIR) IR_DIR=$(POWER_DIR)_one_bump IR_SOURCES=$(POWER_DIR)_one_bump/one_bump.toml \
	  IR_LOADS=full_x1.25 IR_MAPS= IR_RUN=$(POWER_RUN) IR_THREADS=$(POWER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  scripts/ir_loads.sh > $(POWER_DIR)_one_bump/result.log 2>&1
	grep 'FAIL, full_x1.25 V[DS][DS] drop' $(POWER_DIR)_one_bump/result.log

# Sign-off's drop results of a run whose VSS drop reads 18 mV
ir-margin-bad:
	! python3 scripts/ir_margin.py tests/cases/ir_margin_high

# Worst setup and hold paths of a whole sign-off run, in short
# (runs/NNN_worst_paths.rst); the bad case is a report whose path has no
# slack line
EXCERPT_RUN ?= build/signoff/full
EXCERPT_NAME ?= 000
EXCERPT_OUT ?= build/worst_paths.rst

.PHONY: path-excerpts path-excerpts-bad

path-excerpts:
	python3 scripts/path_excerpts.py $(EXCERPT_RUN) $(EXCERPT_NAME) $(EXCERPT_OUT)

path-excerpts-bad:
	! python3 scripts/path_excerpts.py tests/cases/path_excerpts_bad 000 /dev/null

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_RUN      = HANDOFF_RESULTS=$(abspath $(HANDOFF_RESULTS)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(ORFS) run

.PHONY: handoff

# Each Liberty view is written in a session of its own corner
handoff:
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/work
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/quendar_spe.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/quendar_spe.spef
	cp constraints/quendar_spe_common.sdc constraints/quendar_spe_func.sdc constraints/quendar_spe_shift.sdc \
	  $(HANDOFF_DIR)/constraints/
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cd $(HANDOFF_DIR) && sha256sum quendar_spe.gds quendar_spe.v quendar_spe_physical.v quendar_spe.spef \
	  quendar_spe.lef $(foreach corner,$(HANDOFF_CORNERS),quendar_spe_$(corner).lib) constraints/*.sdc > SHA256SUMS

# The views' port timing against the block's own, at the corners named
HANDOFF_PORT_CORNERS ?= SS FF
HANDOFF_PORT_NAMES   ?= ld_req_data[5] nc_sweep_busy ld_rsp_data[7] mesh_w_in[143] mesh_e_out[5] reg_wdata[3] reg_rdata[5]

.PHONY: handoff-ports

handoff-ports:
	for corner in $(HANDOFF_PORT_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_ports.tcl RUN_LOG_NAME_STEM=handoff_ports_$$corner && \
	  python3 scripts/handoff_ports.py $(HANDOFF_DIR) $$corner '$(HANDOFF_PORT_NAMES)' || exit 1; \
	done
