# POWER ESTIMATE
# The bench's three workloads, on the tile's database and on the top's
# synthesized netlist, at the typical corner where sign-off measures power.
# POWER_ACTIVITY=rtl takes activity from the RTL bench through a pin map,
# POWER_ACTIVITY=gates from the same bench run on the netlists.
POWER_WORK        := build/power
POWER_OUT         := $(POWER_WORK)
POWER_ACTIVITY    := rtl
POWER_THREADS     := 2
POWER_TIMEOUT     := 3600
POWER_FULL        := workload
POWER_IDLE        := idle
POWER_PAIR        := neighbor
POWER_IDLE_LIMIT  := 15
POWER_PAIR_LIMIT  := 40
POWER_PIN_SHARE   := 95
POWER_STOPS       := 0 1 2 3 4 5 6 7
POWER_TILE_STAGE  := 3_place
POWER_TILE_SCOPE  := power_tb.bench.dut.u_stop
POWER_TOP_SCOPE   := power_tb.bench.dut
POWER_SUPPLY      := 0.70
POWER_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS        := $(foreach vt,LVT SLVT,$(addprefix $(POWER_LIB_DIR)/asap7sc7p5t_, \
                       AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                       OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
                       SIMPLE_$(vt)_TT_nldm_211120.lib.gz))

ifneq ($(POWER_CASE),)
include $(POWER_CASE)
endif

POWER_DESIGN_LIST  = $(shell $(PYTHON_EXE) -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
POWER_RTL         := $(call POWER_DESIGN_LIST,design["files"])
POWER_BENCH       := $(call POWER_DESIGN_LIST,design["bench"]["files"]) tests/power/power_tb.sv
POWER_PERIOD      := $(call POWER_DESIGN_LIST,[str(design["clocks"][0]["period_ns"])])
# The routed tile is its final database after the ECO.
POWER_TILE_RESULTS := $(if $(filter 6_final,$(POWER_TILE_STAGE)),$(STOP_FINAL_RESULTS),$(STOP_RESULTS))
POWER_TILE_ODB    := $(POWER_TILE_RESULTS)/$(POWER_TILE_STAGE).odb
POWER_TILE_MAP    := $(POWER_WORK)/ring_stop_$(POWER_TILE_STAGE).map
POWER_TOP_MAP     := $(POWER_WORK)/ring_top.map
POWER_GATES       := $(POWER_WORK)/gates_$(POWER_TILE_STAGE)$(if $(filter 6_final,$(POWER_TOP_STAGE)),_top_final)

# The top is its synthesized netlist until it is routed. POWER_TOP_STAGE =
# 6_final takes its routed database with the extracted SPEF, as sign-off
# asks, and POWER_TILE_STAGE = 6_final does the same for the tile.
POWER_TOP_STAGE   ?= synth
ifeq ($(POWER_TOP_STAGE),6_final)
POWER_TOP_NETLIST := $(POWER_GATES)/ring_top.v
POWER_TOP_READ    := POWER_ODB=$(TOP_FINAL_RESULTS)/6_final.odb POWER_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef
POWER_TOP_TOOL     = $(POWER_OPENROAD)
else
POWER_TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
POWER_TOP_READ    := POWER_NETLIST=$(POWER_TOP_NETLIST)
POWER_TOP_TOOL     = $(POWER_STA)
endif
POWER_TILE_READ   := $(if $(filter 6_final,$(POWER_TILE_STAGE)),POWER_SPEF=$(STOP_FINAL_RESULTS)/6_final.spef,POWER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl)
POWER_STA_ENV      = POWER_LIBS='$(POWER_LIBS)' POWER_SUPPLY=$(POWER_SUPPLY) POWER_PIN_SHARE=$(POWER_PIN_SHARE)
POWER_OPENROAD    := timeout $(POWER_TIMEOUT) openroad -no_splash -threads $(POWER_THREADS) -exit
POWER_STA         := timeout $(POWER_TIMEOUT) sta -no_splash -threads $(POWER_THREADS) -exit

# Verilator stops with an internal error in V3Localize at the bench's fork of
# run_clk when tracing is on, unless its gate optimisation is switched off.
POWER_VERILATOR    = timeout $(POWER_TIMEOUT) verilator --binary --timing --trace --trace-max-width 0 \
                     --trace-max-array 4096 -fno-gate --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     --top-module power_tb --Mdir $(@D) -o power_tb -j $(POWER_THREADS)

POWER_RUN          = timeout $(POWER_TIMEOUT) $< +verilator+seed+1 +test=$* +period_ns=$(POWER_PERIOD) +vcd=$@.part \
                     > $(@D)/$*.log 2>&1 && grep -h "^FIGURE $*_\|^BENCH" $(@D)/$*.log && mv $@.part $@

ifeq ($(POWER_ACTIVITY),gates)
POWER_VCDS        := $(POWER_GATES)
POWER_TILE_TARGET  = -:$(POWER_TILE_SCOPE)$(1):u_stop$(1)
POWER_TOP_TARGET  := -:$(POWER_TOP_SCOPE):ring_top
POWER_MAPS        :=
else
POWER_VCDS        := $(POWER_WORK)/sim
POWER_TILE_TARGET  = $(POWER_TILE_MAP):$(POWER_TILE_SCOPE)$(1):u_stop$(1)
POWER_TOP_TARGET  := $(POWER_TOP_MAP):$(POWER_TOP_SCOPE):ring_top
POWER_MAPS        := $(POWER_TILE_MAP) $(POWER_TOP_MAP)
endif

# RTL BENCH WITH A VCD
$(POWER_WORK)/sim/obj/power_tb: tests/power/cells.sv $(POWER_RTL) $(POWER_BENCH)
	@mkdir -p $(@D)
	$(POWER_VERILATOR) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(POWER_WORK)/sim/%.vcd: $(POWER_WORK)/sim/obj/power_tb
	$(POWER_RUN)

# GATE-LEVEL BENCH WITH A VCD
# The top's netlist with the tile's netlist in place of its black boxes, and
# cell models written from the Liberty files.
$(POWER_GATES)/cells.v: flow/lib/power_cells.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/power_cells.py $@ $(POWER_LIBS)

$(POWER_GATES)/ring_stop.v: $(POWER_TILE_ODB) flow/lib/power_netlist.tcl
	@mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ $(POWER_OPENROAD) flow/lib/power_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

$(POWER_GATES)/ring_top.v: $(TOP_FINAL_RESULTS)/6_final.odb flow/lib/power_netlist.tcl
	@mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ $(POWER_OPENROAD) flow/lib/power_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# Synthesis names most cells _123_, which Verilator leaves out of the VCD
# unless asked to trace names with a leading underscore.
$(POWER_GATES)/obj/power_tb: $(POWER_GATES)/cells.v $(POWER_GATES)/ring_stop.v $(POWER_TOP_NETLIST) $(POWER_BENCH)
	@mkdir -p $(@D)
	$(POWER_VERILATOR) --trace-underscore $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(POWER_GATES)/%.vcd: $(POWER_GATES)/obj/power_tb
	$(POWER_RUN)

.PHONY: power-gate-sim
power-gate-sim: $(foreach workload,$(POWER_FULL) $(POWER_IDLE) $(POWER_PAIR),$(POWER_GATES)/$(workload).vcd)

# PIN MAPS
$(POWER_TILE_MAP): $(POWER_TILE_ODB) flow/lib/power_map.tcl
	@mkdir -p $(@D)
	$(POWER_STA_ENV) POWER_ODB=$< POWER_MAP=$@.part \
	  $(POWER_OPENROAD) flow/lib/power_map.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep -h "^power_map" $@.log
	mv $@.part $@

$(POWER_TOP_MAP): $(TOP_RESULTS)/1_2_yosys.v flow/lib/power_map.tcl
	@mkdir -p $(@D)
	$(POWER_STA_ENV) POWER_NETLIST=$< POWER_DESIGN=ring_top POWER_MAP=$@.part \
	  $(POWER_STA) flow/lib/power_map.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep -h "^power_map" $@.log
	mv $@.part $@

# ACTIVITY BY INSTANCE
$(POWER_OUT)/%/activity: $(POWER_VCDS)/%.vcd $(POWER_MAPS) flow/lib/power_vcd.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/power_vcd.py $< $(POWER_VCDS)/$*.log $* $(@D) \
	  $(foreach stop,$(POWER_STOPS),$(call POWER_TILE_TARGET,$(stop))) $(POWER_TOP_TARGET)
	touch $@

# POWER BY LEVEL
# The tile is read from its database, with placement parasitics before
# routing and its extracted SPEF once routed. The top is its synthesized
# netlist with the tiles as black boxes and no wire load, or its routed
# database with its SPEF.
$(POWER_OUT)/%/ring_stop.tsv: $(POWER_OUT)/%/activity flow/lib/power_report.tcl
	$(POWER_STA_ENV) POWER_ODB=$(POWER_TILE_ODB) POWER_DESIGN=ring_stop \
	  POWER_SDC=$(POWER_TILE_RESULTS)/$(POWER_TILE_STAGE).sdc $(POWER_TILE_READ) \
	  $(if $(POWER_MAPS),POWER_MAP=$(POWER_TILE_MAP)) POWER_VCD_DIR=$(@D) \
	  POWER_SCOPES='$(addprefix u_stop,$(POWER_STOPS))' POWER_RESULTS=$@.part \
	  $(POWER_OPENROAD) flow/lib/power_report.tcl > $(@D)/ring_stop.log 2>&1 \
	  || { grep -h "FAIL\|rror" $(@D)/ring_stop.log; exit 1; }
	@grep -h "activity sources\|nets annotated\|of the leaf pins\|outside the\|input ports" $(@D)/ring_stop.log
	mv $@.part $@

$(POWER_OUT)/%/ring_top.tsv: $(POWER_OUT)/%/activity flow/lib/power_report.tcl
	$(POWER_STA_ENV) $(POWER_TOP_READ) POWER_DESIGN=ring_top \
	  POWER_SDC=constraints/ring_top/func.sdc $(if $(POWER_MAPS),POWER_MAP=$(POWER_TOP_MAP)) \
	  POWER_VCD_DIR=$(@D) POWER_SCOPES=ring_top POWER_RESULTS=$@.part \
	  $(POWER_TOP_TOOL) flow/lib/power_report.tcl > $(@D)/ring_top.log 2>&1 \
	  || { grep -h "FAIL\|rror" $(@D)/ring_top.log; exit 1; }
	@grep -h "activity sources\|nets annotated\|of the leaf pins\|outside the\|input ports" $(@D)/ring_top.log
	mv $@.part $@

# RATIOS
POWER_WORKLOADS := $(POWER_FULL) $(POWER_IDLE) $(POWER_PAIR)

.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_VCDS)/$(workload).vcd $(POWER_OUT)/$(workload)/activity)

.PHONY: power-estimate power-estimate-cases
power-estimate: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload)/ring_stop.tsv $(POWER_OUT)/$(workload)/ring_top.tsv)
	$(PYTHON_EXE) flow/lib/power_summary.py $(POWER_OUT) $(POWER_FULL) $(POWER_IDLE) $(POWER_PAIR) \
	  $(POWER_IDLE_LIMIT) $(POWER_PAIR_LIMIT) '$(addprefix u_stop,$(POWER_STOPS))' ring_top

# Each case overrides one setting with a deliberately wrong value, and the
# estimate must fail on it with the finding named in the case.
power-estimate-cases:
	@mkdir -p $(POWER_WORK)/cases
	@for case in tests/cases/power_*.mk; do \
	  name=$$(basename $$case .mk); \
	  log=$(POWER_WORK)/cases/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(MAKE) --no-print-directory power-estimate POWER_CASE=$$case POWER_OUT=$(POWER_WORK)/cases/$$name \
	      > $$log 2>&1; then \
	    echo "$$case: the estimate passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: the estimate failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done
