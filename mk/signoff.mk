# ============================================================================
# signoff.mk : sign-off runs and the CI sequence
# ============================================================================

SIGNOFF          ?= signoff
SIGNOFF_CPUS     ?= 5-7
SIGNOFF_PINNED    = taskset -c $(SIGNOFF_CPUS)
SIGNOFF_OUT      := build/signoff_runs
SIGNOFF_LEVELS   := dmc_channel geelbek_dmc

# A placed layout where the flow got that far, else the synthesized netlist.
early_input_dmc_channel = $(firstword $(wildcard build/dmc_channel/results/asap7/dmc_channel/base/3_place.def) \
                                      build/dmc_channel/synth/dmc_channel.v)
early_input_geelbek_dmc = $(firstword $(wildcard build/geelbek_dmc/results/asap7/geelbek_dmc/base/3_place.def) \
                                      build/geelbek_dmc/synth/geelbek_dmc.v)

# The top's early run reads the channel's three timing views once they all
# exist, and takes the channel as a black box before that: one view named
# for every corner would be judged as a typical view alone.
channel_views      = $(foreach corner,slow typical fast,build/dmc_channel/abstract/dmc_channel_$(corner).lib)
early_vars_dmc_channel  =
early_vars_geelbek_dmc  = $(if $(filter-out $(wildcard $(channel_views)),$(channel_views)), \
                            -D channel_slow= -D channel_typical= -D channel_fast=)

.PHONY: bench early mutants ci $(addprefix bench-,$(SIGNOFF_LEVELS)) \
        $(addprefix early-,$(SIGNOFF_LEVELS)) $(addprefix mutants-,$(SIGNOFF_LEVELS))

# ============================================================================
# Bench
# ============================================================================
bench: $(addprefix bench-,$(SIGNOFF_LEVELS))

$(addprefix bench-,$(SIGNOFF_LEVELS)): bench-%:
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/bench/$*

# ============================================================================
# Early checks
# ============================================================================
early: $(addprefix early-,$(SIGNOFF_LEVELS))

$(addprefix early-,$(SIGNOFF_LEVELS)): early-%:
	@test -f "$(early_input_$*)" || { echo "early-$*: no placed layout or netlist of $*"; exit 1; }
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --early $(early_input_$*) $(early_vars_$*) \
	  --out $(SIGNOFF_OUT)/early/$*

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
# sign-off runs of a step go side by side.
CI_STEPS := bench all early check-floorplan
CI_JOBS_bench := -j2
CI_JOBS_early := -j2

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "==== ci: $$step"; \
	  case $$step in \
	    bench) jobs="$(CI_JOBS_bench)" ;; \
	    early) jobs="$(CI_JOBS_early)" ;; \
	    *)     jobs="" ;; \
	  esac; \
	  $(MAKE) --no-print-directory -k $$jobs $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "==== ci: failed:$$failed"; exit 1; fi; \
	echo "==== ci: every step passed"
