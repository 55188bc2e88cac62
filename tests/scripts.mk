# SETTINGS
# The checks read the final databases (the tile's after its ECO) unless NETLIST, STOP_NETLIST or ODB
# names another.
LEVEL ?= ring_stop
SCRIPT_WORK := build/scripts
STOP_NETLIST ?= $(STOP_FINAL_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
NETLIST ?= $(if $(filter ring_top,$(LEVEL)),$(TOP_NETLIST),$(STOP_NETLIST))
ODB ?= $(if $(filter ring_top,$(LEVEL)),$(TOP_FINAL_RESULTS)/6_final.odb,$(STOP_FINAL_RESULTS)/6_final.odb)

# A tile's shift simulation takes under a minute in Icarus and the top's,
# with eight tile netlists, about 11 minutes.
SIM_TIMEOUT ?= $(if $(filter ring_top,$(LEVEL)),3600,600)
IVERILOG = iverilog -g2012 $(if $(filter ring_top,$(LEVEL)),-DRING_TOP)
OPENROAD_SCRIPT = openroad -no_splash -exit -threads 1

ifeq ($(filter ring_stop ring_top,$(LEVEL)),)
$(error LEVEL must be ring_stop or ring_top, not $(LEVEL))
endif

# CELL MODELS
# A run-time copy of the flow's ASAP7 models in every Vt, never committed.
CELL_MODELS := $(SCRIPT_WORK)/cells/asap7_cells.v

$(CELL_MODELS): tests/scan/cell_models.tcl
	@mkdir -p $(dir $@)
	tclsh tests/scan/cell_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# NETLIST OF A DATABASE
# For a stage whose netlist the flow does not write, such as 3_place. The
# flow's own database is not a prerequisite, so that these checks never
# start a flow run.
define netlist_rule
$(SCRIPT_WORK)/$(1)_%.v: FORCE
	@test -f $(2)/$$*.odb || { echo "FAIL no database $(2)/$$*.odb"; exit 1; }
	@mkdir -p $$(dir $$@)
	@if [ ! -f $$@ ] || [ $(2)/$$*.odb -nt $$@ ]; then \
	  echo "read_db $(2)/$$*.odb; write_verilog $$@" > $$@.tcl; \
	  $$(OPENROAD_SCRIPT) $$@.tcl; \
	fi
endef
$(eval $(call netlist_rule,ring_stop,$(STOP_RESULTS)))
$(eval $(call netlist_rule,ring_top,$(TOP_RESULTS)))

# A missing input fails the check.
define need_files
@for file in $(1); do test -f $$file || { echo "FAIL no such file $$file"; exit 1; }; done
endef

# Runs a command into a log, prints the log, and fails unless the command
# succeeded and the log holds a line that starts as given.
define logged
$(1) > $(2) 2>&1; status=$$?; cat $(2); \
test $$status -eq 0 || { echo "FAIL exit status $$status"; exit 1; }; \
$(if $(3),grep -q "^$(3)" $(2) || { echo "FAIL no '$(3)' line in $(2)"; exit 1; })
endef

# SCAN SHIFT
SCAN_WORK ?= $(SCRIPT_WORK)/scan/$(LEVEL)
SCAN_NETLISTS = $(NETLIST) $(if $(filter ring_top,$(LEVEL)),$(STOP_NETLIST))

.PHONY: scan-shift
scan-shift: $(CELL_MODELS) $(filter $(SCRIPT_WORK)/%,$(SCAN_NETLISTS))
	$(call need_files,$(SCAN_NETLISTS))
	@mkdir -p $(SCAN_WORK)
	@$(call logged,tclsh tests/scan/trace_chains.tcl $(LEVEL) $(SCAN_WORK)/chains $(SCAN_NETLISTS),$(SCAN_WORK)/trace.log,trace_chains: )
	@$(call logged,$(IVERILOG) -s scan_tb -o $(SCAN_WORK)/scan_tb.vvp tests/scan/scan_tb.sv $(SCAN_NETLISTS) $(CELL_MODELS),$(SCAN_WORK)/compile.log,)
	@$(call logged,timeout $(SIM_TIMEOUT) vvp -n $(SCAN_WORK)/scan_tb.vvp +chains=$(SCAN_WORK)/chains.chains,$(SCAN_WORK)/scan.log,scan-shift: PASS)

# FOUR-STATE RESET
# At the top, XPROP_TOP=rtl takes the top's RTL with the tile netlists,
# before the top has a netlist of its own.
XPROP_TOP ?= netlist
XPROP_WORK ?= $(SCRIPT_WORK)/xprop/$(LEVEL)$(if $(filter ring_top,$(LEVEL)),_$(XPROP_TOP))
TOP_RTL = rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv rtl/ring_stop.sv rtl/stop_%.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_SOURCES = $(if $(filter ring_top,$(LEVEL)),$(if $(filter rtl,$(XPROP_TOP)),$(TOP_RTL),$(NETLIST)) $(STOP_NETLIST),$(NETLIST))

.PHONY: xprop
xprop: $(CELL_MODELS) $(filter $(SCRIPT_WORK)/%,$(XPROP_SOURCES))
	$(call need_files,$(XPROP_SOURCES))
	@mkdir -p $(XPROP_WORK)
	@$(call logged,$(IVERILOG) -s xprop_tb -o $(XPROP_WORK)/xprop_tb.vvp tests/xprop/xprop_tb.sv $(XPROP_SOURCES) $(CELL_MODELS),$(XPROP_WORK)/compile.log,)
	@$(call logged,timeout $(SIM_TIMEOUT) vvp -n $(XPROP_WORK)/xprop_tb.vvp,$(XPROP_WORK)/xprop.log,xprop: PASS)

# VT SHARE AND UTILIZATION
CHECK_WORK ?= $(SCRIPT_WORK)/$(LEVEL)
OUTLINE_REPORT ?= $(STOP_REPORTS)/outline.txt

.PHONY: vt-share utilization
vt-share:
	$(call need_files,$(ODB))
	@mkdir -p $(CHECK_WORK)
	@$(call logged,CHECK_ODB=$(ODB) $(OPENROAD_SCRIPT) flow/lib/vt_share.tcl,$(CHECK_WORK)/vt_share.log,PASS vt)

utilization:
	@test $(LEVEL) = ring_stop || { echo "FAIL utilization has a target for the tile only"; exit 1; }
	$(call need_files,$(ODB))
	@mkdir -p $(CHECK_WORK)
	$(call need_files,$(OUTLINE_REPORT))
	@$(call logged,CHECK_ODB=$(ODB) OUTLINE_REPORT=$(OUTLINE_REPORT) $(OPENROAD_SCRIPT) flow/lib/utilization.tcl,$(CHECK_WORK)/utilization.log,PASS utilization)

# FAILING CASES
# Each case script makes a bad copy of a netlist or database, and the check
# must fail on it with the finding named in the case. The scan_top cases
# need the top's netlist and have a target of their own.
CASE_WORK := $(SCRIPT_WORK)/cases

define expect_failure
if $(3) > $(2) 2>&1; then echo "$(1): the check passed a bad input (see $(2))"; exit 1; fi; \
expected=$$(sed -n 's/^# expect: //p' $(1)); \
if ! grep -qF "$$expected" $(2); then echo "$(1): the check failed without '$$expected' (see $(2))"; exit 1; fi; \
echo "$(1): failed as expected with '$$expected'"
endef

.PHONY: scripts-cases
scripts-cases: $(CELL_MODELS) $(filter $(SCRIPT_WORK)/%,$(NETLIST))
	@test $(LEVEL) = ring_stop || { echo "FAIL the cases are made from the tile"; exit 1; }
	$(call need_files,$(NETLIST) $(ODB))
	@mkdir -p $(CASE_WORK)
	@tclsh tests/scan/trace_chains.tcl ring_stop $(CASE_WORK)/good $(NETLIST) > $(CASE_WORK)/good.log 2>&1 || { cat $(CASE_WORK)/good.log; exit 1; }
	@for case in $(filter-out tests/cases/scan_top_%,$(wildcard tests/cases/scan_*.tcl)); do \
	  name=$$(basename $$case .tcl); \
	  tclsh $$case $(NETLIST) $(CASE_WORK)/good.order $(CASE_WORK)/$$name.v || exit 1; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,$(MAKE) --no-print-directory scan-shift LEVEL=ring_stop NETLIST=$(CASE_WORK)/$$name.v SCAN_WORK=$(CASE_WORK)/$$name); \
	done
	@for case in tests/cases/xprop_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  tclsh $$case $(NETLIST) $(CASE_WORK)/$$name.v || exit 1; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,$(MAKE) --no-print-directory xprop LEVEL=ring_stop NETLIST=$(CASE_WORK)/$$name.v XPROP_WORK=$(CASE_WORK)/$$name); \
	done
	@mkdir -p $(CASE_WORK)/views_good
	@$(STOP_BACKEND) FLOW_VARIANT=$(STOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_stop/views.tcl RUN_LOG_NAME_STEM=case_views_model \
	  VIEW_CORNER=fast VIEW_MODE=func VIEWS_DIR=$(PROJECT_DIR)/$(CASE_WORK)/views_good > $(CASE_WORK)/views_good.log 2>&1 || { cat $(CASE_WORK)/views_good.log; exit 1; }
	@for case in tests/cases/views_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  tclsh $$case $(CASE_WORK)/views_good/ring_stop_fast.lib $(CASE_WORK)/$$name/ring_stop_fast.lib || exit 1; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,$(STOP_BACKEND) FLOW_VARIANT=$(STOP_FINAL_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ring_stop/views_ocv.tcl \
	    RUN_LOG_NAME_STEM=case_$$name VIEW_CORNER=fast VIEWS_DIR=$(PROJECT_DIR)/$(CASE_WORK)/$$name VIEWS_OCV_TYPES=hold_rising); \
	done
	@for case in tests/cases/arcs_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  tclsh $$case $(CASE_WORK)/views_good/ring_stop_fast.lib $(CASE_WORK)/$$name.lib || exit 1; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,tclsh flow/lib/views_arcs.tcl $(CASE_WORK)/$$name.lib $(CASE_WORK)/views_good/ring_stop_fast.lib); \
	done
	@for case in tests/cases/vt_*.tcl tests/cases/util_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  target=utilization; \
	  case $$name in vt_*) target=vt-share;; esac; \
	  CASE_INPUT=$(ODB) CASE_OUTPUT=$(CASE_WORK)/$$name.odb $(OPENROAD_SCRIPT) $$case > $(CASE_WORK)/$$name.input.log 2>&1 || { cat $(CASE_WORK)/$$name.input.log; exit 1; }; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,$(MAKE) --no-print-directory $$target LEVEL=ring_stop ODB=$(CASE_WORK)/$$name.odb CHECK_WORK=$(CASE_WORK)/$$name); \
	done

.PHONY: scripts-top-cases
scripts-top-cases: $(CELL_MODELS) $(filter $(SCRIPT_WORK)/%,$(TOP_NETLIST) $(STOP_NETLIST))
	$(call need_files,$(TOP_NETLIST) $(STOP_NETLIST))
	@mkdir -p $(CASE_WORK)
	@for case in tests/cases/scan_top_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  tclsh $$case $(TOP_NETLIST) - $(CASE_WORK)/$$name.v || exit 1; \
	  $(call expect_failure,$$case,$(CASE_WORK)/$$name.log,$(MAKE) --no-print-directory scan-shift LEVEL=ring_top NETLIST=$(CASE_WORK)/$$name.v STOP_NETLIST=$(STOP_NETLIST) SCAN_WORK=$(CASE_WORK)/$$name); \
	done
