# MODEL CHECKING
# Each run is name:model:constant overrides:expected result. A run expected
# to fail names a pattern of its error message, so it must fail for that
# reason. A build error, a time-out or a missing tool fails the target.

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         := rumur

# State packing is off. It saves memory that these models do not need and
# costs about a fifth of the run time.
RUMUR_FLAGS   := --quiet --pack-state off --deadlock-detection stuck

MODEL_SLOTS_BOUNCES := PROGRESS_CHECK=true,STARVE_CHECK=false,OTHER_AGENTS_READY=true
MODEL_SLOTS_STARVE  := PROGRESS_CHECK=true,BUSY_CHECK=false,WATCH_AGENT_READY=true,PAIR_DEPTH=4,TOKEN_DROP=true,FLIT_LIMIT=4
MODEL_SLOTS_HOT     := PROGRESS_CHECK=true,BUSY_CHECK=false,HOT_TRAFFIC=true,PAIR_DEPTH=4,FLIT_LIMIT=7
MODEL_PIPE_EVEN     := LATE_CLAIM=false

MODEL_RUNS := \
  slots_safety:ring_slots:FLIT_LIMIT=4:PASS \
  slots_token_drop:ring_slots:TOKEN_DROP=true,OTHER_AGENTS_READY=true:PASS \
  slots_bounces:ring_slots:$(MODEL_SLOTS_BOUNCES):PASS \
  slots_starvation:ring_slots:$(MODEL_SLOTS_STARVE):PASS \
  slots_held_destination:ring_slots:$(MODEL_SLOTS_HOT):PASS \
  slots_no_held_candidate:ring_slots:$(MODEL_SLOTS_HOT),HELD_CANDIDATE=false:queue.head.of.WATCH_STOP \
  slots_no_hold:ring_slots:$(MODEL_SLOTS_BOUNCES),DST_HOLD=false:tracker.of.WATCH_STOP.busy \
  slots_no_source_order:ring_slots:SOURCE_ORDER=false:delivered.ahead.of.an.older \
  slots_no_fresh_source_test:ring_slots:FRESH_SOURCE_TEST=false:delivered.ahead.of.an.older \
  slots_no_kept_entry:ring_slots:KEEP_LAST_ENTRY=false:oldest.retried.flit.bounces \
  slots_token_leaves_full_slot:ring_slots:$(MODEL_SLOTS_HOT),TOKEN_RIDES_FULL_SLOT=false:queue.head.of.WATCH_STOP \
  slots_no_held_report:ring_slots:HELD_REPORT=false:token.regenerated.while \
  slots_stale_token_claim:ring_slots:$(MODEL_SLOTS_BOUNCES),CLAIM_STALE_TOKEN=true:stop.clears.leaves.it.claimed \
  pipeline:ring_pipeline:$(MODEL_PIPE_EVEN):PASS \
  pipeline_late_claim:ring_pipeline:PAIR_DEPTH=2:PASS \
  pipeline_hold_one_flop:ring_pipeline:$(MODEL_PIPE_EVEN),HOLD_DELAY=1:PASS \
  pipeline_regen_same_cycle:ring_pipeline:$(MODEL_PIPE_EVEN),REGEN_DELAY=0:PASS \
  pipeline_late_held_report:ring_pipeline:HELD_DELAY=1:token.regenerated.while \
  pipeline_late_regen_pulse:ring_pipeline:REGEN_DELAY=2:claimed.token.without.its.claim \
  pipeline_loss_count_one_short:ring_pipeline:LOSS_LIMIT=TOKEN_LAP-1:token.regenerated.while \
  pipeline_loss_count_two_short:ring_pipeline:LOSS_LIMIT=TOKEN_LAP-2:token.regenerated.while \
  pipeline_no_hold:ring_pipeline:$(MODEL_PIPE_EVEN),DST_HOLD=false:tracker.busy.for.DRAIN_LIMIT \
  pipeline_no_fresh_source_test:ring_pipeline:FRESH_SOURCE_TEST=false:delivered.ahead.of.an.older \
  pipeline_no_kept_entry:ring_pipeline:KEEP_LAST_ENTRY=false:oldest.retried.flit.bounces \
  pipeline_stale_lookahead:ring_pipeline:LOOKAHEAD_UPDATE=false:age_rank.not.dense \
  pipeline_registered_eject_test:ring_pipeline:$(MODEL_PIPE_EVEN),POP_IN_EJECT_TEST=false:PASS \
  pipeline_no_flit_limit_in_hold:ring_pipeline:$(MODEL_PIPE_EVEN),ONE_FLIT_PER_HOLD=false:tracker.busy.for.DRAIN_LIMIT \
  pipeline_no_register_reserved_slot:ring_pipeline:REGISTER_RESERVED_SLOT=false:free.reserved.slot.leaves \
  pipeline_no_pacing:ring_pipeline:PACING=false:paced.flits.reach \
  pipeline_token_any_parity:ring_pipeline:EVEN_TOKEN=false,EJECTION_PATH=false:token.leaves.a.token.register.in.an.odd \
  pipeline_claimant_odd_slot:ring_pipeline:EVEN_TOKEN=false,TOKEN_PATH=false:paced.flits.reach \
  pipeline_no_late_exit:ring_pipeline:LATE_EXIT=false,EJECTION_PATH=false:token.kept.in.a.token.register \
  pipeline_claimant_spacing:ring_pipeline:CLAIMANT_SPACING=true,TOKEN_PATH=false:paced.flits.reach \
  pipeline_stale_token_claim:ring_pipeline:CLAIM_STALE_TOKEN=true:stop.clears.leaves.it.claimed \
  pipeline_move_not_a_pass:ring_pipeline:MOVE_IS_PASS=false:token.regenerated.while

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }; \
	failed=0; \
	: > $(MODEL_BUILD)/summary.txt; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  overrides=$${rest%%:*}; expect=$${rest#*:}; \
	  model=$(MODEL_BUILD)/$$name.m; \
	  cp $(MODEL_DIR)/$$source.m $$model; \
	  for setting in $$(echo $$overrides | tr ',' ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$model; \
	    grep -q "^  $$constant: $$value;" $$model || { echo "model: $$name cannot set $$constant"; exit 1; }; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) $$model -o $(MODEL_BUILD)/$$name.c; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    verdict="FAIL time-out after $(MODEL_TIMEOUT) s"; \
	  elif [ "$$expect" = PASS ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	      verdict=pass; \
	    else \
	      verdict="FAIL $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	      grep -q 'not hit' $(MODEL_BUILD)/$$name.log && verdict="$$verdict, cover not hit"; \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | grep -q "$$expect"; then \
	    verdict="pass, fails as expected"; \
	  else \
	    verdict="FAIL did not fail with $$expect"; \
	  fi; \
	  printf '%-36s %-6s %s, %s\n' $$name "$${seconds}s" "$$states" "$$verdict" | tee -a $(MODEL_BUILD)/summary.txt; \
	  case "$$verdict" in FAIL*) failed=1;; esac; \
	done; \
	exit $$failed

# EJECTION CAPACITY
# A cycle model of one sender, the ejection buffer, the bounce lap and the
# hold, for an agent ready at random. It takes about ten seconds.
.PHONY: capacity
capacity:
	@mkdir -p $(MODEL_BUILD)
	python3 $(MODEL_DIR)/eject_capacity.py > $(MODEL_BUILD)/capacity.txt
	@cat $(MODEL_BUILD)/capacity.txt
