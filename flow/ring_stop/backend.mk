# RING_STOP BACKEND SETUP
# The stages from the clock tree on run at their own fixed thread count, so
# that they repeat exactly without rerunning the stages before them.
STOP_BACKEND_CORES ?= 8
STOP_BACKEND_SETTINGS := $(STOP_SETTINGS) BACKEND_CORES=$(STOP_BACKEND_CORES)
STOP_BACKEND = $(STOP_ORFS) NUM_CORES=$(STOP_BACKEND_CORES)
STOP_SDC := constraints/ring_stop/flow.sdc constraints/ring_stop/clocks.sdc constraints/ring_stop/ports.sdc
STOP_VIEWS := $(STOP_WORK)/views
# The tile's final database is that of the ECO's second round (RING_STOP
# ECO below): views, sign-off and the own checks read it.
STOP_ECO_VARIANT := $(STOP_VARIANT)_eco
STOP_ECO_RESULTS := $(STOP_WORK)/results/asap7/ring_stop/$(STOP_ECO_VARIANT)
STOP_ECO = $(STOP_BACKEND) FLOW_VARIANT=$(STOP_ECO_VARIANT)
STOP_ECO2_VARIANT := $(STOP_VARIANT)_eco2
STOP_ECO2_RESULTS := $(STOP_WORK)/results/asap7/ring_stop/$(STOP_ECO2_VARIANT)
STOP_ECO2 = $(STOP_BACKEND) FLOW_VARIANT=$(STOP_ECO2_VARIANT)
STOP_FINAL_VARIANT := $(STOP_ECO2_VARIANT)
STOP_FINAL_RESULTS := $(STOP_ECO2_RESULTS)

# RING_STOP CLOCK TREE
$(STOP_STAMPS)/cts: $(STOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP CLOCK TREE" "$(STOP_BACKEND_SETTINGS)" \
	  $(STOP_RESULTS)/3_place.odb $(STOP_RESULTS)/3_place.sdc $(STOP_SDC) \
	  flow/ring_stop/clock_wires.tcl flow/ring_stop/cts.tcl flow/ring_stop/scan_order.tcl flow/ring_stop/clock_delay.tcl \
	  flow/lib/scan.tcl flow/ring_stop/stage_report.tcl

$(STOP_RESULTS)/4_cts.odb: $(STOP_STAMPS)/cts
	$(STOP_BACKEND) do-4_1_cts do-4_cts

# RING_STOP GLOBAL ROUTE
$(STOP_STAMPS)/global_route: $(STOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP CLOCK TREE GLOBAL ROUTE" "$(STOP_BACKEND_SETTINGS)" \
	  $(STOP_RESULTS)/4_cts.odb $(STOP_RESULTS)/4_cts.sdc \
	  flow/ring_stop/global_route_margin.tcl flow/ring_stop/global_route.tcl flow/ring_stop/stage_report.tcl

$(STOP_RESULTS)/5_1_grt.odb: $(STOP_STAMPS)/global_route
	$(STOP_BACKEND) do-5_1_grt

# RING_STOP DETAILED ROUTE
$(STOP_STAMPS)/route: $(STOP_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP DETAILED ROUTE" "$(STOP_BACKEND_SETTINGS)" \
	  $(STOP_RESULTS)/5_1_grt.odb $(STOP_RESULTS)/5_1_grt.sdc

$(STOP_RESULTS)/5_route.odb: $(STOP_STAMPS)/route
	$(STOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# RING_STOP FINAL
$(STOP_STAMPS)/final: $(STOP_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP FINAL" "$(STOP_BACKEND_SETTINGS)" \
	  $(STOP_RESULTS)/5_route.odb $(STOP_RESULTS)/5_route.sdc \
	  flow/ring_stop/final.tcl flow/ring_stop/stage_report.tcl flow/lib/port_nets.tcl

$(STOP_RESULTS)/6_final.gds: $(STOP_STAMPS)/final
	$(STOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: ring_stop-cts ring_stop-global-route ring_stop-route ring_stop-final
ring_stop-cts: $(STOP_RESULTS)/4_cts.odb
ring_stop-global-route: $(STOP_RESULTS)/5_1_grt.odb
ring_stop-route: $(STOP_RESULTS)/5_route.odb
ring_stop-final: $(STOP_RESULTS)/6_final.gds

# DERATED CHECK ARCS
# write_timing_model gives a view's setup and hold arcs from nominal delays
# (flow/lib/views_ocv.tcl). VIEWS_OCV=hold has a second session for each
# corner rewrite the hold arcs with the level's derates, VIEWS_OCV=all the
# setup arcs as well; off keeps the nominal arcs. It stays off in make
# signoff until a top built on derated views has been judged: on a trial
# top at its tree stage, derated setup arcs read the agent inputs about
# 32 ps worse at SS than nominal ones (TNS -30.6 ns against -48.7 ps),
# where r10's flat timing read its worst setup only 7.4 ps below the top's
# sign-off, and derated hold arcs left the hold repair 10 ps short of its
# 20 ps margin (runs/flat_timing.rst, Fifth attempt).
VIEWS_OCV ?= off
ifeq ($(filter off hold all,$(VIEWS_OCV)),)
$(error VIEWS_OCV is off, hold or all, not $(VIEWS_OCV))
endif
VIEWS_OCV_TYPES := $(if $(filter hold,$(VIEWS_OCV)),hold_rising,$(if $(filter all,$(VIEWS_OCV)),hold_rising setup_rising))

# RING_STOP VIEWS
# The views are written in the variant of the final database. Each corner's timing model is written in a session of its own: with
# several corners loaded, every model got the slow clock-to-output. With
# VIEWS_OCV on, a second session for each corner derates its check arcs.
# Mode func gives ring_stop_CORNER.lib and ring_stop.sdc, mode shift
# (scan_en high, 10 ns) ring_stop_shift_CORNER.lib and ring_stop_shift.sdc;
# the derated arcs are written for mode func only.
$(STOP_STAMPS)/views: $(STOP_FINAL_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP VIEWS" "$(STOP_BACKEND_SETTINGS) VIEWS_OCV=$(VIEWS_OCV)" \
	  $(STOP_FINAL_RESULTS)/6_final.odb $(STOP_FINAL_RESULTS)/6_final.spef $(STOP_FINAL_RESULTS)/6_final.v \
	  $(STOP_FINAL_RESULTS)/6_final.gds $(STOP_SDC) constraints/ring_stop/views.sdc flow/ring_stop/views.tcl \
	  flow/ring_stop/views_ocv.tcl flow/lib/views_ocv.tcl

# The LEF comes out of the first session, so the marker written after the last
# copy, not the LEF, tells make that the views are whole: a run that stops
# half-way through writes them all again.
$(STOP_STAMPS)/views.done: $(STOP_STAMPS)/views
	rm -f $@
	mkdir -p $(STOP_VIEWS)
	for corner in slow typical fast; do \
	  $(STOP_BACKEND) FLOW_VARIANT=$(STOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_stop/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_MODE=func VIEWS_DIR=$(PROJECT_DIR)/$(STOP_VIEWS) || exit 1; \
	  $(STOP_BACKEND) FLOW_VARIANT=$(STOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_stop/views.tcl RUN_LOG_NAME_STEM=7_views_shift_$$corner \
	    VIEW_CORNER=$$corner VIEW_MODE=shift VIEWS_DIR=$(PROJECT_DIR)/$(STOP_VIEWS) || exit 1; \
	  if [ "$(VIEWS_OCV)" != off ]; then \
	    $(STOP_BACKEND) FLOW_VARIANT=$(STOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_stop/views_ocv.tcl RUN_LOG_NAME_STEM=7_views_ocv_$$corner \
	      VIEW_CORNER=$$corner VIEWS_DIR=$(PROJECT_DIR)/$(STOP_VIEWS) VIEWS_OCV_TYPES="$(VIEWS_OCV_TYPES)" || exit 1; \
	  fi; \
	done
	cp $(STOP_FINAL_RESULTS)/6_final.v $(STOP_VIEWS)/ring_stop.v
	cp $(STOP_FINAL_RESULTS)/6_final.spef $(STOP_VIEWS)/ring_stop.spef
	cp $(STOP_FINAL_RESULTS)/6_final.gds $(STOP_VIEWS)/ring_stop.gds
	touch $@

.PHONY: ring_stop-views
ring_stop-views: $(STOP_STAMPS)/views.done

# RING_STOP ROUTED PICTURE
.PHONY: ring_stop-routed-picture
ring_stop-routed-picture: $(STOP_FINAL_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/layout_png.py \
	  -rd def=$(STOP_FINAL_RESULTS)/6_final.def -rd png=$(STOP_REPORTS)/6_final.png

# RING_STOP ECO
# Repair on the routed database (flow/lib/eco.tcl), detailed routing
# of what it touched in sessions of its own (flow/lib/eco_route.tcl,
# at most four, each rerouting the nets of the pins that stopped the one
# before), written as 6_1_fill.odb of its own variant, from which the stock
# final report and GDS steps run. Ahead of its setup repair, the ECO sizes
# the delay chain ahead of the ungated registers' tree until they lie within
# 39 ps of the mean arrival (flow/ring_stop/free_branch_skew.tcl), and clocks
# the slot's parity registers later (flow/ring_stop/parity_skew.tcl), within
# the same 39 ps and with 6 ps of hold left at FF; 39 ps is the port skew
# limit, 47.15 ps, less 8 ps. Its setup repair aims 12 ps over SS: the
# d6058a0 tile, repaired to 5 ps, read +0.7 ps in the flow's final report
# and -4.0 ps in sign-off after its route (runs/ring_stop/route.rst). Hold
# is then repaired to 6 ps at FF.
STOP_ECO_SKEW = ECO_PRE_SETUP_TCL='$(PROJECT_DIR)/flow/ring_stop/free_branch_skew.tcl $(PROJECT_DIR)/flow/ring_stop/parity_skew.tcl' \
  FREE_BRANCH_SKEW_LIMIT_PS=39 PARITY_SKEW_LIMIT_PS=39 PARITY_SKEW_HOLD_PS=6 ECO_SETUP_MARGIN_PS=12 ECO_HOLD_MARGIN_PS=6

$(STOP_STAMPS)/eco: $(STOP_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP CLOCK TREE DETAILED ROUTE FINAL" "$(STOP_BACKEND_SETTINGS) $(STOP_ECO_SKEW)" \
	  $(STOP_RESULTS)/6_final.odb $(STOP_RESULTS)/6_final.sdc $(STOP_RESULTS)/6_final.spef \
	  flow/lib/eco.tcl flow/lib/eco_route.tcl flow/ring_stop/final.tcl \
	  flow/ring_stop/stage_report.tcl flow/lib/port_nets.tcl flow/ring_stop/parity_skew.tcl \
	  flow/ring_stop/free_branch_skew.tcl

$(STOP_ECO_RESULTS)/6_final.gds: $(STOP_STAMPS)/eco
	rm -f $(STOP_ECO_RESULTS)/eco_access_nets.txt $(STOP_ECO_RESULTS)/eco_retry
	$(STOP_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(PROJECT_DIR)/$(STOP_RESULTS) $(STOP_ECO_SKEW)
	for attempt in 1 2 3 4; do \
	  rm -f $(STOP_ECO_RESULTS)/eco_retry; \
	  $(STOP_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && break; \
	  test -f $(STOP_ECO_RESULTS)/eco_retry && test $$attempt -lt 4 || exit 1; \
	done
	$(STOP_ECO) do-6_report do-gds

# Second round: the first round's repair is judged on an estimate, and on
# the cc27c73 tile its route lost 11.6 ps of setup at SS against it (+10.7
# estimated, -0.9 ps routed, runs/ring_stop/route.rst). The second round
# repairs what is left on the first round's extracted parasitics, to the
# same margins, without the level's own edits, which are made once.
STOP_ECO2_SETTINGS = ECO_SETUP_MARGIN_PS=12 ECO_HOLD_MARGIN_PS=6

$(STOP_STAMPS)/eco2: $(STOP_ECO_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "SETUP CLOCK TREE DETAILED ROUTE FINAL" "$(STOP_BACKEND_SETTINGS) $(STOP_ECO2_SETTINGS)" \
	  $(STOP_ECO_RESULTS)/6_final.odb $(STOP_ECO_RESULTS)/6_final.sdc $(STOP_ECO_RESULTS)/6_final.spef \
	  flow/lib/eco.tcl flow/lib/eco_route.tcl flow/ring_stop/final.tcl \
	  flow/ring_stop/stage_report.tcl flow/lib/port_nets.tcl

$(STOP_ECO2_RESULTS)/6_final.gds: $(STOP_STAMPS)/eco2
	rm -f $(STOP_ECO2_RESULTS)/eco_access_nets.txt $(STOP_ECO2_RESULTS)/eco_retry
	$(STOP_ECO2) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(PROJECT_DIR)/$(STOP_ECO_RESULTS) $(STOP_ECO2_SETTINGS)
	for attempt in 1 2 3 4; do \
	  rm -f $(STOP_ECO2_RESULTS)/eco_retry; \
	  $(STOP_ECO2) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && break; \
	  test -f $(STOP_ECO2_RESULTS)/eco_retry && test $$attempt -lt 4 || exit 1; \
	done
	$(STOP_ECO2) do-6_report do-gds

.PHONY: ring_stop-eco
ring_stop-eco: $(STOP_FINAL_RESULTS)/6_final.gds

# RING_STOP REGISTER NAMES
# Sign-off's database and synthesized netlist: the ECO's database and the
# synthesized netlist with the arbiter's pacing registers named as in the
# RTL (flow/ring_stop/register_names.tcl, flow/ring_stop/apply_names.py).
# Nothing else differs, so views, power, IR, flat timing and the own checks
# read the ECO's database.
STOP_NAMES_RESULTS := $(STOP_WORK)/results/asap7/ring_stop/$(STOP_VARIANT)_names

$(STOP_STAMPS)/names: $(STOP_FINAL_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(STOP_CONFIG) "" "" \
	  $(STOP_FINAL_RESULTS)/6_final.odb $(STOP_RESULTS)/1_2_yosys.v \
	  flow/ring_stop/register_names.tcl flow/ring_stop/apply_names.py

$(STOP_NAMES_RESULTS)/6_final.odb: $(STOP_STAMPS)/names
	rm -rf $(STOP_NAMES_RESULTS) && mkdir -p $(STOP_NAMES_RESULTS)
	NAMES_SOURCE_ODB=$(STOP_FINAL_RESULTS)/6_final.odb NAMES_OUT_ODB=$(STOP_NAMES_RESULTS)/names.odb \
	  NAMES_MAP=$(STOP_NAMES_RESULTS)/register_names.tsv \
	  openroad -no_splash -exit flow/ring_stop/register_names.tcl > $(STOP_NAMES_RESULTS)/register_names.log 2>&1 \
	  || { tail -5 $(STOP_NAMES_RESULTS)/register_names.log; exit 1; }
	python3 flow/ring_stop/apply_names.py $(STOP_NAMES_RESULTS)/register_names.tsv \
	  $(STOP_RESULTS)/1_2_yosys.v $(STOP_NAMES_RESULTS)/1_2_yosys.v
	mv $(STOP_NAMES_RESULTS)/names.odb $@

.PHONY: ring_stop-names
ring_stop-names: $(STOP_NAMES_RESULTS)/6_final.odb
