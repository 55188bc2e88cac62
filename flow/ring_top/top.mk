# RING_TOP TILE VIEWS
# The top is placed against an abstract of the placed tile until the routed
# tile's views exist. TILE_VIEWS=final switches to those, and every stage
# from 1_synth.odb on runs again because the views are part of its stamp.
TILE_VIEWS ?= abstract
TILE_ABSTRACT := $(TOP_WORK)/tile_abstract
# The final views are the tile flow's output. They are hashed into the
# stamps but never made a prerequisite, so that a top target cannot start
# the tile's routing.
TILE_VIEWS_DIR ?= build/ring_stop/views
ifeq ($(TILE_VIEWS),final)
TILE_DIR := $(TILE_VIEWS_DIR)
TILE_PREREQUISITE :=
else ifeq ($(TILE_VIEWS),abstract)
TILE_DIR := $(TILE_ABSTRACT)
TILE_PREREQUISITE := $(TILE_ABSTRACT)/ring_stop.lef
else
$(error TILE_VIEWS is abstract or final, not $(TILE_VIEWS))
endif
TILE_LEF := $(TILE_DIR)/ring_stop.lef
TILE_LIBS := $(TILE_DIR)/ring_stop_slow.lib $(TILE_DIR)/ring_stop_fast.lib
TOP_SETTINGS := TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
TOP_FLOW = $(TOP_ORFS) \
  TILE_LEF=$(PROJECT_DIR)/$(TILE_LEF) \
  TILE_GDS=$(if $(filter final,$(TILE_VIEWS)),$(PROJECT_DIR)/$(TILE_DIR)/ring_stop.gds) \
  TILE_SLOW_LIB=$(PROJECT_DIR)/$(TILE_DIR)/ring_stop_slow.lib \
  TILE_FAST_LIB=$(PROJECT_DIR)/$(TILE_DIR)/ring_stop_fast.lib

# TILE ABSTRACT
# Written from the placed tile, which is read as a file and never rebuilt
# from here, so that this target cannot disturb the tile's own runs.
TILE_PLACED := $(STOP_RESULTS)/3_place.odb
TILE_ABSTRACT_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_top/tile_abstract.tcl \
  TILE_ODB=$(PROJECT_DIR)/$(TILE_PLACED) TILE_SDC=$(PROJECT_DIR)/constraints/ring_stop/flow.sdc \
  ABSTRACT_DIR=$(PROJECT_DIR)/$(TILE_ABSTRACT)

$(TOP_STAMPS)/tile_abstract: FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP" "NUM_CORES=$(NUM_CORES)" \
	  $(TILE_PLACED) flow/ring_top/tile_abstract.tcl $(wildcard constraints/ring_stop/*.sdc)

$(TILE_ABSTRACT)/ring_stop.lef: $(TOP_STAMPS)/tile_abstract
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=tile_abstract_fast TILE_CORNER=fast TILE_LEF_OUT=0
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=tile_abstract_slow TILE_CORNER=slow TILE_LEF_OUT=1

.PHONY: ring_top-abstract
ring_top-abstract: $(TILE_ABSTRACT)/ring_stop.lef

# RING_TOP FLOORPLAN
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TILE_PREREQUISITE) FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP FLOORPLAN" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TILE_LEF) $(TILE_LIBS) \
	  flow/lib/scan.tcl flow/ring_top/outline.tcl flow/ring_top/macros.tcl flow/ring_top/floorplan.tcl \
	  flow/ring_top/pins.tcl flow/ring_top/links.tcl flow/ring_top/tapcell.tcl flow/ring_top/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_top/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) do-floorplan

# RING_TOP PLACEMENT
$(TOP_STAMPS)/global_place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP PLACEMENT" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TILE_LIBS) \
	  flow/lib/scan.tcl flow/ring_top/global_place.tcl

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global_place
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_STAMPS)/place: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP PLACEMENT" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/3_3_place_gp.odb $(TILE_LIBS)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: ring_top-floorplan ring_top-global-place ring_top-place
ring_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
ring_top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
ring_top-place: $(TOP_RESULTS)/3_place.odb

# RING_TOP CLOCK TREE
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP CLOCK TREE" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TILE_LIBS) $(wildcard constraints/ring_top/*.sdc) \
	  flow/ring_top/clock_wires.tcl flow/ring_top/clock_trunk.tcl flow/ring_top/clock_balance.tcl \
	  flow/ring_top/cts.tcl flow/ring_top/stage_report.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_FLOW) do-4_1_cts do-4_cts

# RING_TOP GLOBAL ROUTE
$(TOP_STAMPS)/global_route: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP CLOCK TREE GLOBAL ROUTE" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TILE_LIBS) \
	  flow/ring_top/global_route.tcl flow/ring_top/stage_report.tcl

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/global_route
	$(TOP_FLOW) do-5_1_grt

# RING_TOP DETAILED ROUTE AND GDS
# Only against the routed tile's views: the abstract has no GDS.
$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@if [ "$(TILE_VIEWS)" != final ]; then echo "detailed route needs TILE_VIEWS=final"; exit 1; fi
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP DETAILED ROUTE" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP FINAL" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TILE_DIR)/ring_stop.gds \
	  flow/ring_top/final_rc.tcl flow/lib/port_nets.tcl flow/ring_top/final.tcl flow/ring_top/stage_report.tcl

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: ring_top-cts ring_top-global-route ring_top-route ring_top-final
ring_top-cts: $(TOP_RESULTS)/4_cts.odb
ring_top-global-route: $(TOP_RESULTS)/5_1_grt.odb
ring_top-route: $(TOP_RESULTS)/5_route.odb
ring_top-final: $(TOP_RESULTS)/6_final.gds

# RING_TOP ECO
# Repair on the routed database (flow/lib/eco.tcl, as for the tile), then
# detailed routing of what it touched in sessions of its own
# (flow/lib/eco_route.tcl, at most four, each rerouting the nets of the
# pins that stopped the one before), written as 6_1_fill.odb of its own
# variant, from which the stock final report and GDS steps run. The top's
# final database is the ECO's: views, reports, sign-off, flat timing and the
# power estimate read TOP_FINAL_RESULTS.
TOP_ECO_VARIANT := base_eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/ring_top/$(TOP_ECO_VARIANT)
TOP_ECO = $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT)
TOP_FINAL_RESULTS := $(TOP_ECO_RESULTS)
# Ahead of its setup repair, the ECO sizes up the link drivers of two ring_in
# bits that only flat timing sees miss (flow/ring_top/link_drive.tcl).
TOP_ECO_EDITS := flow/ring_top/link_drive.tcl

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP DETAILED ROUTE FINAL" "$(TOP_SETTINGS)" \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TILE_LIBS) \
	  $(TILE_DIR)/ring_stop.gds flow/lib/eco.tcl flow/lib/eco_route.tcl flow/ring_top/final_rc.tcl \
	  flow/ring_top/final.tcl flow/ring_top/stage_report.tcl flow/lib/port_nets.tcl $(TOP_ECO_EDITS)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco
	rm -f $(TOP_ECO_RESULTS)/eco_access_nets.txt $(TOP_ECO_RESULTS)/eco_retry
	$(TOP_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(PROJECT_DIR)/$(TOP_RESULTS) ECO_PRE_SETUP_TCL=$(PROJECT_DIR)/$(TOP_ECO_EDITS)
	for attempt in 1 2 3 4; do \
	  rm -f $(TOP_ECO_RESULTS)/eco_retry; \
	  $(TOP_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && break; \
	  test -f $(TOP_ECO_RESULTS)/eco_retry && test $$attempt -lt 4 || exit 1; \
	done
	$(TOP_ECO) do-6_report do-gds

.PHONY: ring_top-eco
ring_top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# RING_TOP VIEWS
# The hand-off views of the routed top for the level above: LEF, Liberty of
# each corner and mode written in a session of its own, the func arcs
# derated in a second one if VIEWS_OCV is on (flow/ring_stop/backend.mk),
# the SDC of each mode, and the netlist, SPEF and GDS. A shift view reads
# the tile's shift views.
# The routed top is read as a file and never rebuilt from here.
TOP_VIEWS := $(TOP_WORK)/views

$(TOP_STAMPS)/views: FORCE
	@test -f $(TOP_FINAL_RESULTS)/6_final.gds || { echo "no routed top: make ring_top-eco TILE_VIEWS=final"; exit 1; }
	@$(STAMP) $@ $(TOP_CONFIG) "SETUP VIEWS" "$(TOP_SETTINGS) VIEWS_OCV=$(VIEWS_OCV)" \
	  $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_FINAL_RESULTS)/6_final.v \
	  $(TOP_FINAL_RESULTS)/6_final.gds $(TILE_LIBS) $(TILE_DIR)/ring_stop_typical.lib \
	  $(foreach corner,slow typical fast,$(TILE_DIR)/ring_stop_shift_$(corner).lib) \
	  $(wildcard constraints/ring_top/*.sdc) flow/ring_top/views.tcl flow/ring_top/views_ocv.tcl flow/lib/views_ocv.tcl

# As for the tile, the marker and not the LEF shows that every view was written.
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views
	@if [ "$(TILE_VIEWS)" != final ]; then echo "the top's views need TILE_VIEWS=final"; exit 1; fi
	rm -f $@
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_MODE=func VIEWS_DIR=$(PROJECT_DIR)/$(TOP_VIEWS) \
	    RING_TOP_VIEWS_SDC=$(PROJECT_DIR)/constraints/ring_top/views.sdc || exit 1; \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_top/views.tcl RUN_LOG_NAME_STEM=7_views_shift_$$corner \
	    VIEW_CORNER=$$corner VIEW_MODE=shift VIEWS_DIR=$(PROJECT_DIR)/$(TOP_VIEWS) \
	    RING_TOP_VIEWS_SDC=$(PROJECT_DIR)/constraints/ring_top/views.sdc || exit 1; \
	  if [ "$(VIEWS_OCV)" != off ]; then \
	    $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_top/views_ocv.tcl RUN_LOG_NAME_STEM=7_views_ocv_$$corner \
	      VIEW_CORNER=$$corner VIEWS_DIR=$(PROJECT_DIR)/$(TOP_VIEWS) VIEWS_OCV_TYPES="$(VIEWS_OCV_TYPES)" \
	      RING_TOP_VIEWS_SDC=$(PROJECT_DIR)/constraints/ring_top/views.sdc || exit 1; \
	  fi; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_VIEWS)/ring_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEWS)/ring_top.spef
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_VIEWS)/ring_top.gds
	touch $@

.PHONY: ring_top-views
ring_top-views: $(TOP_STAMPS)/views.done

# RING_TOP REPORTS
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ring_top/base

.PHONY: ring_top-timing ring_top-picture ring_top-routed-picture
ring_top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

ring_top-picture: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/ring_top/layout_png.py \
	  -rd def=$(TOP_RESULTS)/3_place.odb.def -rd lef=$(PROJECT_DIR)/$(TILE_LEF) -rd png=$(TOP_REPORTS)/3_place.png

ring_top-routed-picture: $(TOP_FINAL_RESULTS)/6_final.gds
	$(TOP_ECO) 6_final.odb.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/ring_top/layout_png.py \
	  -rd def=$(TOP_FINAL_RESULTS)/6_final.odb.def -rd lef=$(PROJECT_DIR)/$(TILE_LEF) -rd png=$(TOP_REPORTS)/6_final.png

# RING_TOP FLOORPLAN CHECK
CHECK_TOP_FLOORPLAN = openroad -no_splash -exit -threads $(NUM_CORES) tests/flow/check_top_floorplan.tcl

.PHONY: check-top-floorplan check-top-floorplan-cases
check-top-floorplan: $(TOP_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_SETTINGS="$(TOP_CONFIG) $(TOP_RESULTS)/outline.mk" $(CHECK_TOP_FLOORPLAN)

# Each case overrides one setting or moves one tile, and the check must
# fail on it with the finding named in the case.
check-top-floorplan-cases: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_WORK)/cases
	@for case in tests/cases/top_floorplan_*.mk; do \
	  log=$(TOP_WORK)/cases/$$(basename $$case .mk).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_ODB=$< CHECK_SETTINGS="$(TOP_CONFIG) $(TOP_RESULTS)/outline.mk $$case" \
	      $(CHECK_TOP_FLOORPLAN) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: the check failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done
