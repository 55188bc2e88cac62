# IR MAP
# Static drop of both rails at 1.25 times full-load power, at the typical
# corner, fed at the level's own supply pins. IR_ODB takes the top's routed
# database once it exists.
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

IR_ENV = IR_LIBS='$(POWER_LIBS)' IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) IR_SDC=$(IR_SDC) \
  IR_VCD=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) IR_SUPPLY=$(POWER_SUPPLY) IR_SCALE=$(IR_SCALE) \
  IR_LIMIT=$(IR_LIMIT) IR_PIN_SHARE=$(IR_PIN_SHARE)
IR_OPENROAD = timeout $(IR_TIMEOUT) openroad -no_splash -exit -threads $(IR_THREADS) flow/lib/ir_map.tcl

.PHONY: ir-map ir-map-cases
ir-map:
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) IR_OUT=$(IR_OUT) $(IR_OPENROAD) > $(IR_OUT)/ir_map.log 2>&1; status=$$?; \
	  grep -h "^ir_map:\|IR drop\|Error" $(IR_OUT)/ir_map.log; \
	  grep -q "^ir_map: PASS VSS" $(IR_OUT)/ir_map.log && exit $$status; \
	  echo "ir_map: FAIL exit status $$status, see $(IR_OUT)/ir_map.log"; exit 1

# Each case changes one input so that the map must fail, with the finding
# named in the case.
ir-map-cases:
	@mkdir -p $(IR_WORK)/cases
	@for case in tests/cases/ir_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(IR_WORK)/cases/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(IR_ENV) IR_OUT=$(IR_WORK)/cases/$$name IR_CASE=$$case $(IR_OPENROAD) > $$log 2>&1; then \
	    echo "$$case: the map passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $$log; then \
	    echo "$$case: the map failed without '$$expected' (see $$log)"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected with '$$expected'"; \
	done
