# IR MAP
# Static drop of both rails at 1.25 times full-load power, at the typical
# corner. The tile is fed at its own supply pins, the top at the bumps.
IR_WORK      := build/ir
IR_OUT       ?= $(IR_WORK)/$(LEVEL)
IR_ODB       ?= $(ODB)
IR_SPEF      ?= $(basename $(IR_ODB)).spef
IR_SDC       ?= $(basename $(IR_ODB)).sdc
IR_SCALE     ?= 1.25
IR_THREADS   := 2
IR_TIMEOUT   := 3600
IR_PIN_SHARE ?= 95
IR_LIMIT     := $(shell $(PYTHON_EXE) -c 'import tomllib; print(tomllib.load(open("signoff/$(LEVEL).limits.toml", "rb"))["limits"]["ir_drop_pct"])' 2>/dev/null)

# Activity of the bench's full-load workload from its gate-level VCD, cut
# to the measurement window and split by stop (see the power estimate).
IR_VCD       ?= $(if $(filter ring_top,$(LEVEL)),$(POWER_WORK)/gates_out/workload/ring_top.vcd,$(POWER_WORK)/gates_out/workload/u_stop0.vcd)
IR_SCOPE     ?= $(if $(filter ring_top,$(LEVEL)),ring_top,u_stop0)

# The top is fed over a pad of IR_BUMP_PAD um at every bump of the plan's
# array, and its tiles draw their own full-load power. That power comes
# from the power estimate's gate-level run (own cells and input nets, as in
# its summary) or, without it, from IR_TILE_POWER in mW, the largest tile
# of that run. The top's VCD is from its synthesized netlist, so a routed
# top that it no longer matches takes IR_DEFAULT_ACTIVITY (toggles a cycle
# on every input, the tool's own default) instead.
# IR_SPEF=estimate maps a top that has no SPEF yet, for development only.
ifeq ($(LEVEL),ring_top)
IR_BUMP_PITCH       := $(shell sed -n 's/^export BUMP_PITCH = //p' $(TOP_CONFIG))
IR_BUMP_PAD         ?= 16
IR_LAYER_RC         := flow/ring_top/final_rc.tcl
IR_TILE_POWER_FILE  ?= $(wildcard $(POWER_WORK)/gates_out/workload/ring_stop.tsv)
IR_TILE_POWER       ?= 6.5
IR_DEFAULT_ACTIVITY ?= 0.1
endif
IR_WIRE_RC          := $(FLOW_HOME)/platforms/asap7/setRC.tcl

IR_ENV = IR_LIBS='$(POWER_LIBS)' IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) IR_SDC=$(IR_SDC) \
  IR_VCD=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) IR_SUPPLY=$(POWER_SUPPLY) IR_SCALE=$(IR_SCALE) \
  IR_LIMIT=$(IR_LIMIT) IR_PIN_SHARE=$(IR_PIN_SHARE) \
  IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_BUMP_PAD=$(IR_BUMP_PAD) IR_LAYER_RC=$(IR_LAYER_RC) \
  IR_TILE_POWER_FILE=$(IR_TILE_POWER_FILE) IR_TILE_POWER=$(IR_TILE_POWER) \
  IR_DEFAULT_ACTIVITY=$(IR_DEFAULT_ACTIVITY) IR_WIRE_RC=$(IR_WIRE_RC)
IR_OPENROAD = timeout $(IR_TIMEOUT) openroad -no_splash -exit -threads $(IR_THREADS) flow/lib/ir_map.tcl

.PHONY: ir-map ir-map-cases
ir-map:
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) IR_OUT=$(IR_OUT) $(IR_OPENROAD) > $(IR_OUT)/ir_map.log 2>&1; status=$$?; \
	  grep -h "^ir_map:\|IR drop\|Error" $(IR_OUT)/ir_map.log; \
	  grep -q "^ir_map: PASS VSS" $(IR_OUT)/ir_map.log && exit $$status; \
	  echo "ir_map: FAIL exit status $$status, see $(IR_OUT)/ir_map.log"; exit 1

# Each case changes one input so that the map must fail, with the finding
# named in the case. The top's cases are tests/cases/ir_top_*.tcl.
IR_CASES     := $(if $(filter ring_top,$(LEVEL)),$(wildcard tests/cases/ir_top_*.tcl),$(filter-out tests/cases/ir_top_%,$(wildcard tests/cases/ir_*.tcl)))
IR_CASE_WORK := $(if $(filter ring_top,$(LEVEL)),$(IR_OUT)/cases,$(IR_WORK)/cases)

ir-map-cases:
	@test -n "$(IR_CASES)" || { echo "ir_map: FAIL no cases for $(LEVEL)"; exit 1; }
	@mkdir -p $(IR_CASE_WORK)
	@for case in $(IR_CASES); do \
	  name=$$(basename $$case .tcl); \
	  log=$(IR_CASE_WORK)/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(IR_ENV) IR_OUT=$(IR_CASE_WORK)/$$name IR_CASE=$$case $(IR_OPENROAD) > $$log 2>&1; then \
	    echo "$$case: the map passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: the map failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done
