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

MODEL_RUNS       := protocol protocol_progress protocol_horizon pipeline pipeline_progress
MODEL_FAULT_RUNS := protocol_horizon_unsigned protocol_horizon_no_tail protocol_passover_drop
MODEL_HORIZON    := REGION=14 WINDOW=3 WALK_PER_SCAN=1 NUM_TAGS=3 READS=false HORIZON_CHECK=true

protocol.model                   := desc_protocol
protocol.set                     :=
protocol_progress.model          := desc_protocol
protocol_progress.set            := NUM_TAGS=3 CHECK_PROGRESS=true
protocol_horizon.model           := desc_protocol
protocol_horizon.set             := $(MODEL_HORIZON)
pipeline.model                   := desc_pipeline
pipeline.set                     :=
pipeline_progress.model          := desc_pipeline
pipeline_progress.set            := NUM_READS=1 CHECK_PROGRESS=true

# Fault runs and the error each must end in
protocol_horizon_unsigned.model  := desc_protocol
protocol_horizon_unsigned.set    := $(MODEL_HORIZON) HORIZON_SIGNED=false WINDOW_COVERS_TAIL=false
protocol_horizon_unsigned.expect := committed write lands on a stored frame
protocol_horizon_no_tail.model   := desc_protocol
protocol_horizon_no_tail.set     := $(MODEL_HORIZON) WINDOW_COVERS_TAIL=false
protocol_horizon_no_tail.expect  := committed write lands on a stored frame
protocol_passover_drop.model     := desc_protocol
protocol_passover_drop.set       := PASSOVER_DROPS=true MARK_CLEAR=false
protocol_passover_drop.expect    := a moving frame has its relocation entry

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

# A fault run passes only when its trace ends in the error it is kept for.
# No error, another error, a time-out or a crash is a failure.
define model_fault_check
	log=$(MODEL_OUT)/$(1).log; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1).bin > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	found=$$(sed -n '/error trace for the error/{n;n;p;q}' $$log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 1 ] && grep -q '^[[:space:]]*1 error(s) found' $$log && \
	   printf '%s\n' "$$found" | grep -qF '$($(1).expect)'; then \
	  printf '%-26s PASS  %5d s  counterexample: %s\n' $(1) $$seconds "$$found"; \
	else \
	  printf '%-26s FAIL  %5d s  exit %d, "%s", see %s\n' $(1) $$seconds $$status "$$found" $$log; \
	  failed=1; \
	fi;
endef

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.bin)
	$(call model_check,$(MODEL_RUNS))

# Runs that keep the faults of findings S2 and S3 in their old form, and the
# horizon with only half the fix of S2. Each must still end in its
# counterexample.
model-faults: $(MODEL_FAULT_RUNS:%=$(MODEL_OUT)/%.bin)
	@failed=0; \
	$(foreach run,$(MODEL_FAULT_RUNS),$(call model_fault_check,$(run))) \
	test $$failed -eq 0

.DEFAULT_GOAL := $(model_saved_goal)
