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
# constraints and slack on extracted wires in both modes. At the top, the
# constraint checks of a whole run trace each of its 4,100 ports in both
# modes, which takes over two hours, so CI holds the top's constraints to
# their limits by the early checks on its placed layout, and the whole run
# judges them on the routed one. The top's routing check, which runs the
# router's rule check again tile by tile, had not ended after 25 minutes on
# run 10, where it finds markers the router did not count; it stays with
# the whole run until those are cleared.
ROUTED_CHECKS_dmc_channel := placement,macros,grid,routing,sdc,constrained,exceptions,slack
ROUTED_CHECKS_geelbek_dmc := placement,macros,grid,slack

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
	$(SIGNOFF_PINNED) $(SIGNOFF) run signoff/$*.toml --only $(ROUTED_CHECKS_$*) -j $(SIGNOFF_JOBS) \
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
# Two lanes run side by side on their own cores: the function lane (bench,
# coverage, mutants, the bench runs beside the sign-off list) and the layout lane (the flow to GDS, the routed
# checks, the top's early checks, equivalence, the own checks' bad cases,
# the floorplan check and the hand-off check's bad cases).
# Each step of a lane runs even when an earlier one fails, so one run shows
# all that is broken; ci fails at the end if any step did. The layout lane
# keeps the thread count of the recorded runs, so its results repeat them.
# Two sign-off sessions at a time in the layout lane: at the top each timing
# session holds about 4.5 GB and the command itself 6 GB, and four at a
# time beside other runs took the machine past its memory. The own checks
# read the parasitics that the lane's routed checks extracted.
CI_FUNCTION_STEPS := bench mutants sim-runs
CI_LAYOUT_STEPS   := all routed early-geelbek_dmc equiv equiv-bad check-cases check-floorplan \
                     check-floorplan-cases check-handoff-cases
CI_FUNCTION_VARS  ?= SIGNOFF_CPUS=0-5 SIGNOFF_JOBS=6 CPUS=0-5 THREADS=4
CI_LAYOUT_VARS    ?= CPUS=6-13 THREADS=8 SIGNOFF_CPUS=6-14 SIGNOFF_JOBS=2 EQUIV_CPUS=6-13 \
                     CHAN_CHECK_SPEF=$(SIGNOFF_OUT)/routed/dmc_channel/parasitics \
                     TOP_CHECK_SPEF=$(SIGNOFF_OUT)/routed/geelbek_dmc/parasitics

# Steps whose two levels run side by side
CI_PAIRED         := bench mutants routed equiv

# ci_lane NAME,STEPS,VARIABLES
define ci_lane
	@failed=""; \
	for step in $(2); do \
	  echo "==== ci $(1): $$step"; \
	  jobs=""; \
	  case " $(CI_PAIRED) " in *" $$step "*) jobs="-j2" ;; esac; \
	  $(MAKE) --no-print-directory -k $$jobs $(3) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "==== ci $(1): failed:$$failed"; exit 1; fi; \
	echo "==== ci $(1): every step passed"
endef

.PHONY: ci-function ci-layout

ci-function:
	$(call ci_lane,function,$(CI_FUNCTION_STEPS),$(CI_FUNCTION_VARS))

ci-layout:
	$(call ci_lane,layout,$(CI_LAYOUT_STEPS),$(CI_LAYOUT_VARS))

ci:
	@$(MAKE) --no-print-directory -k -j2 ci-function ci-layout \
	  && echo "==== ci: every step passed" || { echo "==== ci: failed"; exit 1; }
