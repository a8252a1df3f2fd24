# ============================================================================
# signoff.mk : sign-off runs and the CI sequence
# ============================================================================

SIGNOFF          ?= signoff
SIGNOFF_CPUS     ?= 5-7
SIGNOFF_PINNED    = taskset -c $(SIGNOFF_CPUS)
SIGNOFF_OUT      := build/signoff_runs
SIGNOFF_JOBS     ?= 4
SIGNOFF_LEVELS   := dmc_channel geelbek_dmc

# The early checks judge a placed layout where the flow got that far, else
# the synthesized netlist.
early_input_dmc_channel = $(firstword $(wildcard build/dmc_channel/results/asap7/dmc_channel/base/3_place.def) \
                                      build/dmc_channel/synth/dmc_channel.v)
early_input_geelbek_dmc = $(firstword $(wildcard build/geelbek_dmc/results/asap7/geelbek_dmc/base/3_place.def) \
                                      build/geelbek_dmc/synth/geelbek_dmc.v)

# The checks of a routed layout that CI runs: legal placement and macros,
# connected supplies, routing without opens, shorts or rule violations, and
# constraints and slack on extracted wires in both modes.
ROUTED_CHECKS    := placement,macros,grid,routing,sdc,constrained,exceptions,slack

.PHONY: bench early mutants routed signoff ci $(addprefix bench-,$(SIGNOFF_LEVELS)) \
        $(addprefix early-,$(SIGNOFF_LEVELS)) $(addprefix mutants-,$(SIGNOFF_LEVELS)) \
        $(addprefix routed-,$(SIGNOFF_LEVELS))

# ============================================================================
# Bench
# ============================================================================
bench: $(addprefix bench-,$(SIGNOFF_LEVELS))

$(addprefix bench-,$(SIGNOFF_LEVELS)): bench-%:
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage \
	  --out $(SIGNOFF_OUT)/bench/$*

# ============================================================================
# Early checks
# ============================================================================
early: $(addprefix early-,$(SIGNOFF_LEVELS))

$(addprefix early-,$(SIGNOFF_LEVELS)): early-%:
	@test -f "$(early_input_$*)" || { echo "early-$*: no placed layout or netlist of $*"; exit 1; }
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --early $(early_input_$*) \
	  --out $(SIGNOFF_OUT)/early/$*

# ============================================================================
# Routed layouts
# ============================================================================
routed: $(addprefix routed-,$(SIGNOFF_LEVELS))

$(addprefix routed-,$(SIGNOFF_LEVELS)): routed-%:
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/routed/$*

# ============================================================================
# Whole sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the whole sign-off run of the
# partition and then the top (whose levels check reads the partition's run
# in build/signoff), and the own checks.
signoff: route-top
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -k checks equiv || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# ============================================================================
# Mutants
# ============================================================================
mutants: $(addprefix mutants-,$(SIGNOFF_LEVELS))

$(addprefix mutants-,$(SIGNOFF_LEVELS)): mutants-%:
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --only mutants \
	  --out $(SIGNOFF_OUT)/mutants/$*

# ============================================================================
# CI
# ============================================================================
# Every step runs even when an earlier one fails, so one run shows all that
# is broken; the target fails at the end if any step did. The two levels'
# runs of a step go side by side where memory allows.
CI_STEPS := bench mutants all routed equiv equiv-bad checks check-cases check-floorplan \
            check-floorplan-cases
CI_JOBS_bench   := -j2
CI_JOBS_mutants := -j2
CI_JOBS_equiv   := -j2

# In CI the own checks read the parasitics that the routed step extracted.
CI_VARS_checks  := CHAN_CHECK_SPEF=$(SIGNOFF_OUT)/routed/dmc_channel/parasitics \
                   TOP_CHECK_SPEF=$(SIGNOFF_OUT)/routed/geelbek_dmc/parasitics

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "==== ci: $$step"; \
	  case $$step in \
	    bench)   jobs="$(CI_JOBS_bench)" ;; \
	    mutants) jobs="$(CI_JOBS_mutants)" ;; \
	    equiv)   jobs="$(CI_JOBS_equiv)" ;; \
	    checks)  jobs="$(CI_VARS_checks)" ;; \
	    *)       jobs="" ;; \
	  esac; \
	  $(MAKE) --no-print-directory -k $$jobs $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "==== ci: failed:$$failed"; exit 1; fi; \
	echo "==== ci: every step passed"
