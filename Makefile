PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

# OpenROAD runs use a fixed thread count, so that a run repeats exactly.
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: help
help:
	@echo "ring_stop-synth ring_stop-floorplan ring_stop-global-place ring_stop-place"
	@echo "ring_stop-timing ring_stop-ir ring_stop-picture ci-flow ci-flow-cases check-floorplan check-floorplan-cases"
	@echo "QUEUE_DEPTH=3 synthesizes the tile with that depth in a separate variant."

.PHONY: FORCE
FORCE:

# RING_STOP SETUP
include flow/ring_stop/sources.mk
STOP_VARIANT := $(if $(QUEUE_DEPTH),depth$(QUEUE_DEPTH),base)
STOP_WORK := build/ring_stop
STOP_RESULTS := $(STOP_WORK)/results/asap7/ring_stop/$(STOP_VARIANT)
STOP_REPORTS := $(STOP_WORK)/reports/asap7/ring_stop/$(STOP_VARIANT)
STOP_STAMPS := $(STOP_WORK)/stamps/$(STOP_VARIANT)
STOP_CONFIG := flow/ring_stop/config.mk
STOP_SETTINGS := QUEUE_DEPTH=$(QUEUE_DEPTH) ASAP7_USE_VT=$(ASAP7_USE_VT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
STOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(STOP_CONFIG) \
  WORK_HOME=$(PROJECT_DIR)/$(STOP_WORK) \
  FLOW_VARIANT=$(STOP_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(if $(QUEUE_DEPTH),QUEUE_DEPTH=$(QUEUE_DEPTH)) \
  $(if $(ASAP7_USE_VT),ASAP7_USE_VT='$(ASAP7_USE_VT)')
STAMP := flow/lib/stamp.sh

# Each stage runs again only when the hash of its inputs changes: the stamp
# is rewritten, and so made newer than the stage's database, only then.

# RING_STOP SYNTHESIS
$(STOP_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP SYNTHESIS" "$(STOP_SETTINGS)" \
	  flow/ring_stop/sources.mk $(RING_STOP_RTL) \
	  constraints/ring_stop/flow.sdc constraints/ring_stop/clocks.sdc constraints/ring_stop/ports.sdc

$(STOP_RESULTS)/1_synth.odb: $(STOP_STAMPS)/synth
	$(STOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# RING_STOP FLOORPLAN
$(STOP_STAMPS)/floorplan: $(STOP_RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP FLOORPLAN" "$(STOP_SETTINGS)" \
	  $(STOP_RESULTS)/1_synth.odb $(STOP_RESULTS)/1_synth.sdc \
	  flow/lib/outline.tcl flow/lib/scan.tcl flow/ring_stop/pins.tcl \
	  flow/ring_stop/floorplan.tcl flow/ring_stop/clock_entry.tcl flow/ring_stop/pdn.tcl

$(STOP_RESULTS)/2_floorplan.odb: $(STOP_STAMPS)/floorplan
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(STOP_ORFS) do-floorplan

# RING_STOP PLACEMENT
$(STOP_STAMPS)/global_place: $(STOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP PLACEMENT" "$(STOP_SETTINGS)" \
	  $(STOP_RESULTS)/2_floorplan.odb $(STOP_RESULTS)/2_floorplan.sdc \
	  flow/lib/scan.tcl flow/ring_stop/global_place.tcl flow/ring_stop/clock_gate_split.tcl

$(STOP_RESULTS)/3_3_place_gp.odb: $(STOP_STAMPS)/global_place
	$(STOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STOP_STAMPS)/place: $(STOP_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP PLACEMENT" "$(STOP_SETTINGS)" \
	  $(STOP_RESULTS)/3_3_place_gp.odb

$(STOP_RESULTS)/3_place.odb: $(STOP_STAMPS)/place
	$(STOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: ring_stop-synth ring_stop-floorplan ring_stop-global-place ring_stop-place
ring_stop-synth: $(STOP_RESULTS)/1_synth.odb
ring_stop-floorplan: $(STOP_RESULTS)/2_floorplan.odb
ring_stop-global-place: $(STOP_RESULTS)/3_3_place_gp.odb
ring_stop-place: $(STOP_RESULTS)/3_place.odb

# RING_STOP REPORTS
.PHONY: ring_stop-timing ring_stop-ir ring_stop-picture
ring_stop-timing: $(STOP_RESULTS)/3_place.odb
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

ring_stop-ir: $(STOP_RESULTS)/3_place.odb
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

ring_stop-picture: $(STOP_RESULTS)/3_place.odb
	$(STOP_ORFS) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/layout_png.py \
	  -rd def=$(STOP_RESULTS)/3_place.odb.def -rd png=$(STOP_REPORTS)/3_place.png

include flow/ring_stop/backend.mk

# CI
# The tile through global placement, with its constraints in every mode
# held against the placed database.
.PHONY: ci-flow
ci-flow: $(STOP_RESULTS)/3_3_place_gp.odb
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_flow \
	  CHECK_ODB=$(PROJECT_DIR)/$< CHECK_SDC=$(PROJECT_DIR)/constraints/ring_stop/flow.sdc CHECK_SETUP=1
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CHECK_ODB=$(PROJECT_DIR)/$< CHECK_SDC=$(PROJECT_DIR)/constraints/ring_stop/func.sdc CHECK_SETUP=1
	$(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CHECK_ODB=$(PROJECT_DIR)/$< CHECK_SDC=$(PROJECT_DIR)/constraints/ring_stop/shift.sdc CHECK_SETUP=0
	$(MAKE) --no-print-directory ci-flow-cases check-floorplan check-floorplan-cases

# Each case is a deliberately wrong SDC, and the checks must fail on it with
# the finding named in the case.
.PHONY: ci-flow-cases
ci-flow-cases: $(STOP_RESULTS)/3_3_place_gp.odb
	@for case in tests/cases/ci_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(STOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=case_$$name \
	      CHECK_ODB=$(PROJECT_DIR)/$< CHECK_SDC=$(PROJECT_DIR)/$$case CHECK_SETUP=1 > /dev/null 2>&1; then \
	    echo "$$case: the checks passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(STOP_WORK)/logs/asap7/ring_stop/$(STOP_VARIANT)/case_$$name.log; then \
	    echo "$$case: the checks failed without '$$expected'"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done

# FLOORPLAN CHECK
CHECK_FLOORPLAN = openroad -no_splash -exit -threads $(NUM_CORES) tests/flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(STOP_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(STOP_CONFIG) $(CHECK_FLOORPLAN)

# Each case overrides one setting with a deliberately wrong value, and the
# check must fail on it with the finding named in the case.
check-floorplan-cases: $(STOP_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(STOP_WORK)/cases
	@for case in tests/cases/floorplan_*.mk; do \
	  log=$(STOP_WORK)/cases/$$(basename $$case .mk).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_ODB=$< CHECK_SETTINGS="$(STOP_CONFIG) $$case" $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: the check failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done

# RING_TOP SYNTHESIS
# The tiles stay black boxes until their abstract exists, which is enough
# for the top's early constraint check.
TOP_WORK := build/ring_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ring_top/base
TOP_CONFIG := flow/ring_top/config.mk
TOP_STAMPS := $(TOP_WORK)/stamps/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(TOP_CONFIG) \
  WORK_HOME=$(PROJECT_DIR)/$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(TOP_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP SYNTHESIS" "NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  flow/ring_stop/sources.mk flow/ring_top/canonicalize.tcl $(wildcard rtl/*.sv) $(wildcard constraints/ring_top/*.sdc)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

.PHONY: ring_top-synth
ring_top-synth: $(TOP_RESULTS)/1_2_yosys.v

include flow/ring_top/top.mk

# PROTOCOL MODELS
# Outside CI: each model takes minutes.
include model/model.mk

# SIGN-OFF IN CI
# The function checks at both levels, and the early constraint check on the
# placed tile and the synthesized top.
SIGNOFF_RUN = signoff run -j $(NUM_CORES)

.PHONY: ci ci-function ci-early
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF_RUN) signoff/ring_top.toml --only lock,design,bench,coverage,mutants --out build/ci/ring_top
	$(SIGNOFF_RUN) signoff/ring_stop.toml --only lock,design,bench,coverage,mutants --out build/ci/ring_stop

ci-early: $(STOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/1_2_yosys.v
	$(SIGNOFF_RUN) signoff/ring_stop.toml --early $(STOP_RESULTS)/3_3_place_gp.odb --out build/ci/early_ring_stop
	$(SIGNOFF_RUN) signoff/ring_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/early_ring_top

# POWER ESTIMATE
include flow/lib/power.mk

# SERVED RATE, AGENT READY AT RANDOM
# The bench's served_random run, outside CI and sign-off, since the head
# misses it (README, Open). Verilator builds the bench in about two minutes
# at -O0, where its default takes twenty, and the run takes about nine.
SERVED_RANDOM_WORK := build/bench/served_random

$(SERVED_RANDOM_WORK)/obj/ring_tb: tests/power/cells.sv $(POWER_RTL) model/ring_ref.sv tb/ring_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
	  --top-module ring_tb --Mdir $(@D) -o ring_tb -j 4 $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: served-random
served-random: $(SERVED_RANDOM_WORK)/obj/ring_tb
	timeout 3600 $< +test=served_random > $(SERVED_RANDOM_WORK)/served_random.log 2>&1 || true
	@grep -h "^FIGURE served_random\|^BENCH" $(SERVED_RANDOM_WORK)/served_random.log
	@grep -q "^BENCH PASS" $(SERVED_RANDOM_WORK)/served_random.log

# OWN SIGN-OFF SCRIPTS
include tests/scripts.mk

# SIGN-OFF
# Every level from the RTL to GDS, the signoff command on each, then the
# project's own checks. Every step runs even after a failure, each into its
# own log under build/signoff_logs, and the target fails if any did.
# Steps that do not depend on each other run side by side: the tile's
# sign-off and own checks beside the top's layout, and once the top is
# routed, its sign-off, flat timing, the power estimate (then the IR maps,
# which take its activity and the tiles' power) and the top's own checks.
# Their thread counts sum to about the machine's 15 cores. The top's
# sign-off takes 9 of them, since its DRC runs window by window, one a
# thread, and was the longest of the last steps (34 minutes at 6).
SIGNOFF_POWER := build/power/gates_top_final_out
SIGNOFF_LOGS := build/signoff_logs

.PHONY: signoff
# The layout runs are pinned to the thread counts that the recorded runs
# used, since a run repeats exactly only at a fixed count. The top's stamps
# hold its thread count, so every step that reaches a top target uses it.
# The tile runs alone until its views exist, so it takes 12 threads (r10;
# 8 up to r9), which keeps its detailed route's peak memory well under the
# machine's 47 GB; the top takes 12 beside the tile's sign-off (3).
SIGNOFF_STOP_CORES := 12
SIGNOFF_TOP_CORES := 12
SIGNOFF_MAKE = $(MAKE) --no-print-directory
signoff_step = { echo "== $(1)"; $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && echo "PASS $(1)" || { echo "FAIL $(1) ($(SIGNOFF_LOGS)/$(1).log)"; echo $(1) >> $(SIGNOFF_LOGS)/failed; }; }
SIGNOFF_TOP = TILE_VIEWS=final NUM_CORES=$(SIGNOFF_TOP_CORES)
# SIGNOFF_RECORD=--record renews runs/signoff.csv from both levels' runs,
# after a change that moves their figures.
SIGNOFF_RECORD ?=

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,ring_stop-views,$(SIGNOFF_MAKE) ring_stop-views ring_stop-names NUM_CORES=$(SIGNOFF_STOP_CORES) STOP_BACKEND_CORES=$(SIGNOFF_STOP_CORES))
	@( $(call signoff_step,signoff-ring_stop,signoff run -j 3 signoff/ring_stop.toml --out build/signoff/ring_stop $(SIGNOFF_RECORD)); \
	   for check in scan-shift xprop vt-share utilization; do \
	     $(call signoff_step,$$check-ring_stop,$(SIGNOFF_MAKE) $$check LEVEL=ring_stop NUM_CORES=2); \
	   done ) & \
	$(call signoff_step,ring_top-eco,$(SIGNOFF_MAKE) ring_top-eco $(SIGNOFF_TOP)); \
	$(call signoff_step,ring_top-views,$(SIGNOFF_MAKE) ring_top-views $(SIGNOFF_TOP)); \
	wait
	@( $(call signoff_step,signoff-ring_top,signoff run -j 9 signoff/ring_top.toml --out build/signoff/ring_top $(SIGNOFF_RECORD)) ) & \
	( $(call signoff_step,flat-timing,$(SIGNOFF_MAKE) flat-timing) ) & \
	( $(call signoff_step,power-estimate,$(SIGNOFF_MAKE) -j 3 power-estimate POWER_ACTIVITY=gates POWER_TILE_STAGE=6_final \
	    POWER_TOP_STAGE=6_final POWER_OUT=$(SIGNOFF_POWER) NUM_CORES=$(SIGNOFF_TOP_CORES)); \
	  $(call signoff_step,ir-map-ring_stop,$(SIGNOFF_MAKE) ir-map LEVEL=ring_stop IR_VCD=$(SIGNOFF_POWER)/workload/u_stop0.vcd); \
	  $(call signoff_step,ir-map-ring_top,$(SIGNOFF_MAKE) ir-map LEVEL=ring_top IR_VCD=$(SIGNOFF_POWER)/workload/ring_top.vcd \
	    IR_TILE_POWER_FILE=$(SIGNOFF_POWER)/workload/ring_stop.tsv) ) & \
	( for check in xprop vt-share scan-shift; do \
	    $(call signoff_step,$$check-ring_top,$(SIGNOFF_MAKE) $$check LEVEL=ring_top NUM_CORES=2); \
	  done ) & \
	wait
	@if [ -f $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi
	@echo "signoff: every step passed"

# VIEWS MANIFEST
# File, size and checksum of both levels' hand-off views, for runs/. VIEWS_RUN
# names the run that wrote them.
VIEWS_RUN ?= the views in build/ of commit $(shell git rev-parse --short HEAD)
.PHONY: views-manifest
views-manifest:
	$(PYTHON_EXE) flow/lib/views_manifest.py runs/views_manifest.rst "$(VIEWS_RUN)" build/ring_stop/views build/ring_top/views

# IR MAP
include flow/lib/ir.mk

# FLAT TIMING
include flow/lib/flat.mk
