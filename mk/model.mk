# ============================================================================
# model.mk : Murphi models of the descriptor table
# ============================================================================

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_RUMUR   := rumur --threads 2 --pack-state off
MODEL_CC      := cc -std=gnu11 -O2 -mcx16
MODEL_TIMEOUT := 300

# ============================================================================
# Runs, with their model and constant changes
# ============================================================================

MODEL_RUNS       := protocol protocol_progress pipeline pipeline_progress
MODEL_FAULT_RUNS := protocol_horizon

protocol.model              := desc_protocol
protocol.set                :=
protocol_progress.model     := desc_protocol
protocol_progress.set       := NUM_TAGS=3 CHECK_PROGRESS=true
protocol_horizon.model      := desc_protocol
protocol_horizon.set        := REGION=8 WINDOW=3 HORIZON_CHECK=true
pipeline.model              := desc_pipeline
pipeline.set                :=
pipeline_progress.model     := desc_pipeline
pipeline_progress.set       := NUM_READS=1 CHECK_PROGRESS=true

model_sed = $(foreach pair,$($(1).set),-e 's/^\(  $(word 1,$(subst =, ,$(pair))) *:\).*;/\1 $(word 2,$(subst =, ,$(pair)));/')

# ============================================================================
# Build: one verifier per run
# ============================================================================

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULT_RUNS),$(eval $(MODEL_OUT)/$(run).m: $(MODEL_SRC)/$($(run).model).m))

$(MODEL_OUT)/%.m: mk/model.mk
	@mkdir -p $(@D)
	sed -e '' $(call model_sed,$*) $(filter $(MODEL_SRC)/%,$^) > $@
	@for pair in $($*.set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name *: $$value;" $@ || { echo "model: $$name not set in $@"; exit 1; }; \
	done

# The model checker comes from the distribution's package of the same name.
.PHONY: model-tools
model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-tools
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

# ============================================================================
# Checks
# ============================================================================

# Each run passes only on "No error found". A time-out, a crash or a missing
# summary is a failure.
define model_check
	@failed=0; \
	for run in $(1); do \
	  log=$(MODEL_OUT)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$run.bin > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    printf '%-24s PASS  %5d s  %s\n' $$run $$seconds "$$states"; \
	  else \
	    printf '%-24s FAIL  %5d s  exit %d, see %s\n' $$run $$seconds $$status $$log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.bin)
	$(call model_check,$(MODEL_RUNS))

# Runs that reproduce faults of the specification as it stands. Each is
# expected to end in a counterexample until the specification changes.
model-faults: $(MODEL_FAULT_RUNS:%=$(MODEL_OUT)/%.bin)
	$(call model_check,$(MODEL_FAULT_RUNS))

.DEFAULT_GOAL := $(model_saved_goal)
