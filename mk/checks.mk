# ============================================================================
# checks.mk : own checks of the RTL, netlists and layouts
# ============================================================================

checks_saved_goal := $(.DEFAULT_GOAL)

CHECKS_OUT       := build/checks
CHECK_CASES_OUT  := build/checks/cases
CHAN_CHECKS      := $(CHECKS_OUT)/dmc_channel
TOP_CHECKS       := $(CHECKS_OUT)/geelbek_dmc

# ============================================================================
# Inputs
# ============================================================================
# The checks read the routed results by default. CHECK_STAGE=place points
# them at the placed databases instead: netlists are then written from them,
# wires are estimated from the placement for hold, and flat timing runs
# without parasitics, so that it fails. Any input can be set on its own.
CHECK_STAGE      ?= final

ifeq ($(CHECK_STAGE),place)
CHAN_CHECK_DB      ?= $(CHAN_RESULTS)/3_place.odb
TOP_CHECK_DB       ?= $(TOP_RESULTS)/3_place.odb
CHAN_CHECK_TREE_DB ?=
TOP_CHECK_TREE_DB  ?=
CHAN_CHECK_NETLIST ?= $(CHAN_CHECKS)/3_place.v
TOP_CHECK_NETLIST  ?= $(TOP_CHECKS)/3_place.v
CHAN_CHECK_SPEF    ?= estimate
TOP_CHECK_SPEF     ?= estimate
CHECK_TREE         ?= 0
CHECK_MADE_NETLISTS := $(CHAN_CHECKS)/3_place.v $(TOP_CHECKS)/3_place.v
else
CHAN_CHECK_DB      ?= $(CHAN_RESULTS)/6_final.odb
TOP_CHECK_DB       ?= $(TOP_RESULTS)/6_final.odb
CHAN_CHECK_TREE_DB ?= $(CHAN_RESULTS)/4_cts.odb
TOP_CHECK_TREE_DB  ?= $(TOP_RESULTS)/4_cts.odb
CHAN_CHECK_NETLIST ?= $(CHAN_RESULTS)/6_final.v
TOP_CHECK_NETLIST  ?= $(TOP_RESULTS)/6_final.v
CHAN_CHECK_SPEF    ?= build/signoff/dmc_channel/parasitics
TOP_CHECK_SPEF     ?= build/signoff/geelbek_dmc/parasitics
CHECK_TREE         ?= 1
CHECK_MADE_NETLISTS :=
endif

CHAN_CHECK_CHAINS  ?= $(CHAN_REPORTS)/scan_chains.rpt
TOP_CHECK_CHAINS   ?= $(TOP_REPORTS)/scan_chains.rpt
CHAN_CHECK_VIEW    ?= $(CHAN_BUILD)/abstract/dmc_channel_typical.lib

# spef_of SPEF_SETTING,CORNER: the corner's file of an extraction folder, or
# the setting itself (estimate, none)
spef_of = $(if $(filter estimate none,$(1)),$(1),$(1)/$(2).spef)
# Flat timing has no placement to estimate wires from.
flat_spef_of = $(if $(filter estimate none,$(1)),none,$(1)/$(2).spef)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
CHECK_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
CHECK_LIB_KINDS  := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                    SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
# cell_libs CORNER (TT, SS or FF)
cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach kind,$(CHECK_LIB_KINDS),\
              $(CHECK_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(kind))))

CHECK_SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(CHECK_LIB_DIR)/$(name).lib)
CHECK_RC_SCRIPT  := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# check_verdict REPORTS: each report's last line decides, and a check that
# left no report failed to run. Every report is shown before the verdict.
define check_verdict
	@failed=0; \
	for report in $(strip $(1)); do \
	  if [ ! -s $$report ]; then \
	    tail -5 $${report%.rpt}.log; echo "$$report: no report, so the check did not run"; failed=1; \
	  else \
	    cat $$report; test "$$(tail -1 $$report)" = PASS || failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# case_verdict REPORT,LOG,ITEM: a bad case must end in FAIL after a complete
# run, and the named item must be among the failures.
define case_verdict
	@if [ ! -s $(strip $(1)) ]; then tail -5 $(strip $(2)); echo "$(strip $(1)): no report, the check did not finish"; exit 1; fi
	@if [ "$$(tail -1 $(strip $(1)))" != FAIL ]; then cat $(strip $(1)); echo "$(strip $(1)): passed, but must fail"; exit 1; fi
	@if ! grep -q '$(strip $(3))' $(strip $(1)); then cat $(strip $(1)); echo "$(strip $(1)): did not fail on $(strip $(3))"; exit 1; fi
	@echo "$(strip $(1)): fails as it must"; grep '$(strip $(3))' $(strip $(1))
endef

.PHONY: checks check-cases check-fourstate check-scan-chan check-scan-top \
        check-holdtt-chan check-holdtt-top check-holdcells-chan check-holdcells-top \
        check-slvt-chan check-slvt-top check-flat check-flat-slow check-flat-fast check-flat-shift \
        check-fourstate-cases check-scan-cases check-holdtt-cases check-holdcells-cases \
        check-slvt-cases check-flat-cases

checks: check-fourstate check-scan-chan check-scan-top check-holdtt-chan check-holdtt-top \
        check-holdcells-chan check-holdcells-top check-slvt-chan check-slvt-top check-flat

check-cases: check-fourstate-cases check-scan-cases check-holdtt-cases check-holdcells-cases \
             check-slvt-cases check-flat-cases

# ============================================================================
# Netlists of the placed levels
# ============================================================================
# Written afresh on every call, so that a new placement is never missed. The
# flow's own rules for the databases are not followed from here.
.PHONY: $(CHAN_CHECKS)/3_place.v $(TOP_CHECKS)/3_place.v

$(CHAN_CHECKS)/3_place.v:
	mkdir -p $(@D)
	NETLIST_DB=$(CHAN_CHECK_DB) NETLIST_FILE=$@ \
	$(call run_layout_check,scripts/placed_netlist.tcl,$(@D)/3_place_netlist.log)

$(TOP_CHECKS)/3_place.v:
	mkdir -p $(@D)
	NETLIST_DB=$(TOP_CHECK_DB) NETLIST_FILE=$@ \
	$(call run_layout_check,scripts/placed_netlist.tcl,$(@D)/3_place_netlist.log)

# Inputs of a check that are made here rather than read
check_made = $(filter $(CHECK_MADE_NETLISTS),$(1))

# ============================================================================
# Four-state start
# ============================================================================
# The top's RTL from the reset for FOURSTATE_CYCLES cycles.
FOURSTATE_CYCLES ?= 4000
FOURSTATE_FILES  := $(TOP_RTL) $(MODEL_FILES) scripts/four_state_tb.sv

# run_fourstate REPORT,LOG,PLUSARGS
define run_fourstate
	mkdir -p $(dir $(strip $(1)))
	rm -f $(strip $(1))
	-$(call run_check_sim,$(FOURSTATE_FILES),four_state_tb,+cycles=$(FOURSTATE_CYCLES) +report=$(strip $(1)) $(strip $(3)),$(strip $(2)))
endef

check-fourstate:
	$(call run_fourstate,$(TOP_CHECKS)/four_state.rpt,$(TOP_CHECKS)/four_state.log,)
	$(call check_verdict,$(TOP_CHECKS)/four_state.rpt)

check-fourstate-cases:
	$(call run_fourstate,$(CHECK_CASES_OUT)/check_fourstate_bad.rpt,$(CHECK_CASES_OUT)/check_fourstate_bad.log,\
	  $$(sed -n '/^+/p' tests/cases/check_fourstate_bad/plusargs))
	$(call case_verdict,$(CHECK_CASES_OUT)/check_fourstate_bad.rpt,$(CHECK_CASES_OUT)/check_fourstate_bad.log,^unknown )

# ============================================================================
# Scan shift
# ============================================================================
# Cell models from the typical Liberty of every flavour in use
CHECK_CELL_MODELS := $(CHECKS_OUT)/cells/asap7_cells_tt.v

$(CHECK_CELL_MODELS): mk/checks.mk tools/tools.mk flow/common.mk
	mkdir -p $(@D)
	$(call run_cell_models,$(call cell_libs,TT),$@)

# chain_lengths REPORT,FIRST_BIT: "bit length" lines of a stitch report, its
# chains numbered from FIRST_BIT. Every line must be a chain line.
define chain_lengths
awk -v first=$(strip $(2)) 'NF == 0 { next } \
  $$1 == "chain" && $$2 ~ /^[0-9]+$$/ && $$4 ~ /^[0-9]+$$/ && $$5 == "flops" { print first + $$2, $$4; count++; next } \
  { print "unread line in $(strip $(1)): " $$0 > "/dev/stderr"; exit 1 } \
  END { if (count == 0) exit 1 }' $(strip $(1))
endef

# The clock tree and the routed ECO size the clock gates up to ICGx8DC in
# SLVT, and each size that a netlist holds needs its model here.
SCAN_MODELS      := $(CHECK_CELL_MODELS) $(wildcard model/cells/ICG*.sv)
SCAN_BENCH       := scripts/scan_shift_tb.sv

# run_scan FILES,LENGTHS,REPORT,LOG
define run_scan
	rm -f $(strip $(3))
	-$(call run_check_sim,$(strip $(1)) $(SCAN_BENCH),scan_shift_tb,+lengths=$(strip $(2)) +report=$(strip $(3)),$(strip $(4)))
endef

check-scan-chan: $(CHECK_CELL_MODELS) $(call check_made,$(CHAN_CHECK_NETLIST))
	mkdir -p $(CHAN_CHECKS)
	$(call chain_lengths,$(CHAN_CHECK_CHAINS),0) > $(CHAN_CHECKS)/scan_lengths.txt
	$(call run_scan,$(SCAN_MODELS) $(CHAN_CHECK_NETLIST) scripts/scan_shift_channel.sv,\
	  $(CHAN_CHECKS)/scan_lengths.txt,$(CHAN_CHECKS)/scan_shift.rpt,$(CHAN_CHECKS)/scan_shift.log)
	$(call check_verdict,$(CHAN_CHECKS)/scan_shift.rpt)

# The top's own chains on scan ports 0 to 7 and 40 to 47, then each copy's
# four on 8 + 4c to 8 + 4c + 3, with the partition's own netlist in every
# copy.
check-scan-top: $(CHECK_CELL_MODELS) $(call check_made,$(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	mkdir -p $(TOP_CHECKS)
	{ $(call chain_lengths,$(TOP_CHECK_CHAINS),0) && \
	  for copy in 0 1 2 3 4 5 6 7; do \
	    $(call chain_lengths,$(CHAN_CHECK_CHAINS),$$((8 + 4 * copy))) || exit 1; \
	  done; } > $(TOP_CHECKS)/scan_lengths.txt
	$(call run_scan,$(SCAN_MODELS) $(MODEL_FILES) $(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST) \
	  scripts/scan_shift_top.sv,$(TOP_CHECKS)/scan_lengths.txt,$(TOP_CHECKS)/scan_shift.rpt,$(TOP_CHECKS)/scan_shift.log)
	$(call check_verdict,$(TOP_CHECKS)/scan_shift.rpt)

# A copy of the partition's netlist with one link of a chain bypassed
check-scan-cases: $(CHECK_CELL_MODELS) $(call check_made,$(CHAN_CHECK_NETLIST))
	mkdir -p $(CHECK_CASES_OUT)
	python3 tests/cases/check_scan_channel_bad/cut_link.py $(CHAN_CHECK_NETLIST) \
	  $(CHECK_CASES_OUT)/check_scan_channel_bad.v
	$(call chain_lengths,$(CHAN_CHECK_CHAINS),0) > $(CHECK_CASES_OUT)/check_scan_channel_bad.txt
	$(call run_scan,$(SCAN_MODELS) $(CHECK_CASES_OUT)/check_scan_channel_bad.v scripts/scan_shift_channel.sv,\
	  $(CHECK_CASES_OUT)/check_scan_channel_bad.txt,$(CHECK_CASES_OUT)/check_scan_channel_bad.rpt,\
	  $(CHECK_CASES_OUT)/check_scan_channel_bad.log)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_scan_channel_bad.rpt,\
	  $(CHECK_CASES_OUT)/check_scan_channel_bad.log,behaves as)

# ============================================================================
# Hold at TT
# ============================================================================
# run_holdtt LEVEL,DB,LIBS,SDC,MODE,SPEF,REPORT,LOG,TREE
define run_holdtt
	mkdir -p $(dir $(strip $(7)))
	rm -f $(strip $(7))
	-CHECK_LEVEL=$(strip $(1)) CHECK_DB=$(strip $(2)) CHECK_LEFS='$(CELL_LEFS)' CHECK_LIBS='$(strip $(3))' \
	CHECK_SDC=$(strip $(4)) CHECK_MODE=$(strip $(5)) CHECK_SPEF=$(strip $(6)) CHECK_TREE=$(strip $(9)) CHECK_RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	CHECK_REPORT=$(strip $(7)) $(call run_layout_check,scripts/check_hold_tt.tcl,$(strip $(8)))
endef

CHAN_TT_LIBS      = $(call cell_libs,TT)
TOP_TT_LIBS       = $(call cell_libs,TT) $(CHECK_SRAM_LIBS) $(CHAN_CHECK_VIEW)

check-holdtt-chan:
	$(foreach mode,func shift,$(call run_holdtt,dmc_channel,$(CHAN_CHECK_DB),$(CHAN_TT_LIBS),\
	  constraints/dmc_channel_$(mode).sdc,$(mode),$(call spef_of,$(CHAN_CHECK_SPEF),TT),\
	  $(CHAN_CHECKS)/hold_tt_$(mode).rpt,$(CHAN_CHECKS)/hold_tt_$(mode).log,$(CHECK_TREE))$(check_newline))
	$(call check_verdict,$(CHAN_CHECKS)/hold_tt_func.rpt $(CHAN_CHECKS)/hold_tt_shift.rpt)

check-holdtt-top:
	$(foreach mode,func shift,$(call run_holdtt,geelbek_dmc,$(TOP_CHECK_DB),$(TOP_TT_LIBS),\
	  constraints/geelbek_dmc_$(mode).sdc,$(mode),$(call spef_of,$(TOP_CHECK_SPEF),TT),\
	  $(TOP_CHECKS)/hold_tt_$(mode).rpt,$(TOP_CHECKS)/hold_tt_$(mode).log,$(CHECK_TREE))$(check_newline))
	$(call check_verdict,$(TOP_CHECKS)/hold_tt_func.rpt $(TOP_CHECKS)/hold_tt_shift.rpt)

# Two flops with the capture clock behind a chain of buffers
HOLDTT_CASE      := tests/cases/check_holdtt_bad
check-holdtt-cases:
	$(call run_holdtt,check_holdtt_bad,$(HOLDTT_CASE)/layout.def,$(call cell_libs,TT),\
	  $(HOLDTT_CASE)/constraints.sdc,func,estimate,\
	  $(CHECK_CASES_OUT)/check_holdtt_bad.rpt,$(CHECK_CASES_OUT)/check_holdtt_bad.log,1)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_holdtt_bad.rpt,$(CHECK_CASES_OUT)/check_holdtt_bad.log,^FAIL hold_slack)

# ============================================================================
# Hold-fix cell area
# ============================================================================
# run_holdcells DB,TREE_DB,REPORT,LOG
holdcells_names = $(patsubst %.rpt,%_tree.txt,$(strip $(1)))
define run_holdcells
	mkdir -p $(dir $(strip $(3)))
	rm -f $(strip $(3)) $(call holdcells_names,$(3))
	$(if $(strip $(2)),-LIST_DB=$(strip $(2)) LIST_FILE=$(call holdcells_names,$(3)) \
	  $(call run_layout_check,scripts/list_instances.tcl,$(patsubst %.log,%_tree.log,$(strip $(4)))))
	-CHECK_DB=$(strip $(1)) CHECK_LEFS='$(CELL_LEFS)' \
	CHECK_TREE_NAMES=$(if $(strip $(2)),$(call holdcells_names,$(3))) CHECK_REPORT=$(strip $(3)) \
	$(call run_layout_check,scripts/check_hold_cells.tcl,$(strip $(4)))
endef

check-holdcells-chan:
	$(call run_holdcells,$(CHAN_CHECK_DB),$(CHAN_CHECK_TREE_DB),$(CHAN_CHECKS)/hold_cells.rpt,$(CHAN_CHECKS)/hold_cells.log)
	$(call check_verdict,$(CHAN_CHECKS)/hold_cells.rpt)

check-holdcells-top:
	$(call run_holdcells,$(TOP_CHECK_DB),$(TOP_CHECK_TREE_DB),$(TOP_CHECKS)/hold_cells.rpt,$(TOP_CHECKS)/hold_cells.log)
	$(call check_verdict,$(TOP_CHECKS)/hold_cells.rpt)

check-holdcells-cases:
	$(call run_holdcells,tests/cases/check_holdcells_bad/layout.def,,\
	  $(CHECK_CASES_OUT)/check_holdcells_bad.rpt,$(CHECK_CASES_OUT)/check_holdcells_bad.log)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_holdcells_bad.rpt,\
	  $(CHECK_CASES_OUT)/check_holdcells_bad.log,^FAIL hold_cell_area)

# ============================================================================
# SLVT share
# ============================================================================
# run_slvt DB,REPORT,LOG
define run_slvt
	mkdir -p $(dir $(strip $(2)))
	rm -f $(strip $(2))
	-CHECK_DB=$(strip $(1)) CHECK_LEFS='$(CELL_LEFS)' CHECK_REPORT=$(strip $(2)) \
	$(call run_layout_check,scripts/check_slvt.tcl,$(strip $(3)))
endef

check-slvt-chan:
	$(call run_slvt,$(CHAN_CHECK_DB),$(CHAN_CHECKS)/slvt.rpt,$(CHAN_CHECKS)/slvt.log)
	$(call check_verdict,$(CHAN_CHECKS)/slvt.rpt)

check-slvt-top:
	$(call run_slvt,$(TOP_CHECK_DB),$(TOP_CHECKS)/slvt.rpt,$(TOP_CHECKS)/slvt.log)
	$(call check_verdict,$(TOP_CHECKS)/slvt.rpt)

check-slvt-cases:
	$(call run_slvt,tests/cases/check_slvt_bad/layout.def,\
	  $(CHECK_CASES_OUT)/check_slvt_bad.rpt,$(CHECK_CASES_OUT)/check_slvt_bad.log)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_slvt_bad.rpt,$(CHECK_CASES_OUT)/check_slvt_bad.log,^FAIL slvt_cells)

# ============================================================================
# Flat timing
# ============================================================================
# run_flat CORNER,LIB_CORNER,TOP_NETLIST,REPORT,LOG,MODE
define run_flat
	mkdir -p $(dir $(strip $(4)))
	rm -f $(strip $(4))
	-CHECK_CORNER=$(strip $(1)) CHECK_MODE=$(strip $(6)) \
	CHECK_LIBS='$(call cell_libs,$(strip $(2))) $(CHECK_SRAM_LIBS)' \
	CHECK_TOP_NETLIST=$(strip $(3)) CHECK_CHAN_NETLIST=$(CHAN_CHECK_NETLIST) \
	CHECK_TOP_SPEF=$(call flat_spef_of,$(TOP_CHECK_SPEF),$(strip $(2))) \
	CHECK_CHAN_SPEF=$(call flat_spef_of,$(CHAN_CHECK_SPEF),$(strip $(2))) \
	CHECK_SDC=constraints/geelbek_dmc_$(strip $(6)).sdc CHECK_TREE=$(CHECK_TREE) CHECK_REPORT=$(strip $(4)) \
	$(call run_layout_check,scripts/check_flat.tcl,$(strip $(5)))
endef

# One session a corner. At full size each takes about nine minutes on one
# core, most of it in the mean arrival that the constraints count port
# budgets from, so run them side by side with make -j3. Shift mode is timed
# at FF, where its hold binds.
check-flat: check-flat-slow check-flat-fast check-flat-shift
	$(call check_verdict,$(TOP_CHECKS)/flat_slow.rpt $(TOP_CHECKS)/flat_fast.rpt \
	  $(TOP_CHECKS)/flat_shift.rpt)

check-flat-slow: $(call check_made,$(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	$(call run_flat,slow,SS,$(TOP_CHECK_NETLIST),$(TOP_CHECKS)/flat_slow.rpt,$(TOP_CHECKS)/flat_slow.log,func)

check-flat-fast: $(call check_made,$(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	$(call run_flat,fast,FF,$(TOP_CHECK_NETLIST),$(TOP_CHECKS)/flat_fast.rpt,$(TOP_CHECKS)/flat_fast.log,func)

check-flat-shift: $(call check_made,$(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	$(call run_flat,fast,FF,$(TOP_CHECK_NETLIST),$(TOP_CHECKS)/flat_shift.rpt,$(TOP_CHECKS)/flat_shift.log,shift)

# A copy of the top's netlist in which one partition copy has lost its
# core_clk
check-flat-cases: $(call check_made,$(CHAN_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	mkdir -p $(CHECK_CASES_OUT)
	python3 tests/cases/check_flat_bad/cut_clock.py $(TOP_CHECK_NETLIST) $(CHECK_CASES_OUT)/check_flat_bad.v
	$(call run_flat,slow,SS,$(CHECK_CASES_OUT)/check_flat_bad.v,\
	  $(CHECK_CASES_OUT)/check_flat_bad.rpt,$(CHECK_CASES_OUT)/check_flat_bad.log,func)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_flat_bad.rpt,$(CHECK_CASES_OUT)/check_flat_bad.log,^FAIL clocked_registers)
	$(call run_flat,fast,FF,$(CHECK_CASES_OUT)/check_flat_bad.v,\
	  $(CHECK_CASES_OUT)/check_flat_shift_bad.rpt,$(CHECK_CASES_OUT)/check_flat_shift_bad.log,shift)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_flat_shift_bad.rpt,$(CHECK_CASES_OUT)/check_flat_shift_bad.log,^FAIL shift_clocked)
	python3 tests/cases/check_flat_bad/early_sram.py $(TOP_CHECK_NETLIST) $(CHECK_CASES_OUT)/check_flat_sram_bad.v
	$(call run_flat,slow,SS,$(CHECK_CASES_OUT)/check_flat_sram_bad.v,\
	  $(CHECK_CASES_OUT)/check_flat_sram_bad.rpt,$(CHECK_CASES_OUT)/check_flat_sram_bad.log,func)
	$(call case_verdict,$(CHECK_CASES_OUT)/check_flat_sram_bad.rpt,$(CHECK_CASES_OUT)/check_flat_sram_bad.log,^FAIL core_clk_skew)

define check_newline


endef

.DEFAULT_GOAL := $(checks_saved_goal)
