# FLAT TIMING INPUTS
# The routed top after its ECO and the routed tile's views. ASAP7 has one set of
# extraction rules, so each level writes one SPEF that serves both corners.
FLAT_WORK ?= build/flat
FLAT_TOP_NETLIST ?= build/ring_top/results/asap7/ring_top/base_eco/6_final.v
TOP_SPEF ?= build/ring_top/results/asap7/ring_top/base_eco/6_final.spef
TOP_SPEF_SLOW ?= $(TOP_SPEF)
TOP_SPEF_FAST ?= $(TOP_SPEF)
FLAT_TILE_NETLIST ?= build/ring_stop/views/ring_stop.v
TILE_SPEF ?= build/ring_stop/views/ring_stop.spef
TILE_SPEF_SLOW ?= $(TILE_SPEF)
TILE_SPEF_FAST ?= $(TILE_SPEF)
FLAT_TILES ?= u_stop0 u_stop1 u_stop2 u_stop3 u_stop4 u_stop5 u_stop6 u_stop7

# One sta session per corner and mode, at a fixed thread count.
FLAT_THREADS ?= 3
FLAT_TIMEOUT ?= 1800

# LIBERTY
# The platform's lists for the slow (WC) and fast (BC) corner, in every Vt.
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS := L R SL
flat_libs = $(foreach vt,$(FLAT_VTS), \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
FLAT_LIBS_SLOW := $(call flat_libs,SS)
FLAT_LIBS_FAST := $(call flat_libs,FF)

# A case overrides one setting with a deliberately wrong value.
ifneq ($(FLAT_CASE),)
include $(FLAT_CASE)
endif

# ONE RUN
# flat_run,CORNER,MODE,DIR runs the script, and fails unless it exited 0
# with a complete summary that holds no FAIL line.
CORNER_NAME = $(shell echo $(1) | tr a-z A-Z)
define flat_run
mkdir -p $(3)
rm -f $(3)/summary.txt
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_TILES='$(FLAT_TILES)' \
  FLAT_LIBS='$(strip $(FLAT_LIBS_$(call CORNER_NAME,$(1))))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF_$(call CORNER_NAME,$(1))) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF_$(call CORNER_NAME,$(1))) \
  /usr/bin/time -f 'flat: %e s elapsed, %M kB peak' \
  timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit flow/lib/flat_timing.tcl \
  > $(3)/flat.log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) flat|^flat: ' $(3)/flat.log; \
test $$status -eq 0 || { echo "FAIL flat $(1) $(2): exit status $$status (see $(3)/flat.log)"; exit 1; }; \
grep -q ': skew over every register' $(3)/summary.txt || { echo "FAIL flat $(1) $(2): incomplete summary $(3)/summary.txt"; exit 1; }; \
! grep -q '^FAIL' $(3)/summary.txt || { echo "FAIL flat $(1) $(2): see $(3)/summary.txt"; exit 1; }
endef

FLAT_RUNS := slow_func slow_shift fast_func fast_shift

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-cases
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_WORK)/$*)

# Every run goes ahead after a failure, and the target fails if any did.
flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  echo "== flat timing $$run"; \
	  $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; \
	exit $$status

# FAILING CASES
# Each case sets one wrong input for the slow corner in mode func, and the
# run must fail with the finding named in the case.
flat-timing-cases:
	@mkdir -p $(FLAT_WORK)/cases
	@for case in tests/cases/flat_*.mk; do \
	  name=$$(basename $$case .mk); \
	  log=$(FLAT_WORK)/cases/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "$$case: no '# expect:' line"; exit 1; fi; \
	  if $(MAKE) --no-print-directory flat-timing-slow_func FLAT_CASE=$$case FLAT_WORK=$(FLAT_WORK)/cases/$$name \
	      > $$log 2>&1; then \
	    echo "$$case: flat timing passed a bad input (see $$log)"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: flat timing failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done
