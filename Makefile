# ============================================================================
# Makefile : synthesis, layout, lint and simulation of Geelbek-DMC
# ============================================================================

SHELL     := /bin/bash
DMC_ROOT  := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
export DMC_ROOT FLOW_HOME

include flow/common.mk
include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ============================================================================
# Sources and constraints
# ============================================================================
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

RTL_LIB      := $(sort $(wildcard rtl/lib/*.sv))
RTL_CHAN     := $(sort $(wildcard rtl/chan/*.sv))
RTL_TOP      := $(sort $(wildcard rtl/top/*.sv))
CHAN_RTL     := $(call packages_first,$(RTL_LIB) $(RTL_CHAN))
TOP_RTL      := $(call packages_first,$(RTL_LIB) $(RTL_CHAN) $(RTL_TOP))
MODEL_FILES  := $(sort $(wildcard model/sram/*.sv model/cells/*.sv))

CHAN_SDC     ?= constraints/dmc_channel_func.sdc
TOP_SDC      ?= constraints/geelbek_dmc_func.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_NAMES   := fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64
SRAM_LEFS    := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS    := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)

# ============================================================================
# Build folders
# ============================================================================
CHAN_BUILD   := build/dmc_channel
TOP_BUILD    := build/geelbek_dmc
CHAN_RESULTS := $(CHAN_BUILD)/results/asap7/dmc_channel/base
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/geelbek_dmc/base
CHAN_REPORTS := $(CHAN_BUILD)/reports/asap7/dmc_channel/base
TOP_REPORTS  := $(TOP_BUILD)/reports/asap7/geelbek_dmc/base

CHAN_NETLIST := $(CHAN_BUILD)/synth/dmc_channel.v
TOP_NETLIST  := $(TOP_BUILD)/synth/geelbek_dmc.v
CHAN_LEF     := $(CHAN_BUILD)/abstract/dmc_channel.lef
CHAN_LIB     := $(CHAN_BUILD)/abstract/dmc_channel_slow.lib
CHAN_FAST_LIB := $(CHAN_BUILD)/abstract/dmc_channel_fast.lib
CHAN_VIEWS   := $(foreach corner,slow typical fast,$(CHAN_BUILD)/abstract/dmc_channel_$(corner).lib)
CHAN_GDS     := $(CHAN_BUILD)/results/asap7/dmc_channel/base/6_final.gds

CHAN_FLOW    := flow/common.mk flow/dmc_channel/config.mk
TOP_FLOW     := flow/common.mk flow/geelbek_dmc/config.mk
CHAN_VARS    := DMC_CHAN_SDC=$(abspath $(CHAN_SDC))
# TOP_ECO_ROOM: func setup slack at SS of the top's register data pins,
# which its shift pads read
TOP_ECO_ROOM := 5_5_func_room.txt
# TOP_FINAL_ROOM: the same after the SS session, which the last fast
# session's pads read
TOP_FINAL_ROOM := 5_9_ss_room.txt
TOP_VARS     := DMC_TOP_SDC=$(abspath $(TOP_SDC)) DMC_CHAN_LEF=$(abspath $(CHAN_LEF)) \
                DMC_CHAN_LIB=$(abspath $(CHAN_LIB)) DMC_CHAN_FAST_LIB=$(abspath $(CHAN_FAST_LIB)) \
                DMC_CHAN_TYPICAL_LIB=$(abspath $(CHAN_BUILD)/abstract/dmc_channel_typical.lib) \
                DMC_CHAN_GDS=$(abspath $(CHAN_GDS)) DMC_ECO_ROOM=$(TOP_ECO_ROOM) \
                DMC_ECO_FINAL_ROOM=$(TOP_FINAL_ROOM)

# From the clock tree on, the top's repairs take no HB1 or HB2 delay cells
# (REPAIR_VARIABLES of layout_stages): HB3 and HB4 give more delay for
# their area (about 380 and 410 ps per um2 at FF, against 310 for HB1), and
# in run 15 hold repair strung 18,000 HB1 cells where fewer larger ones
# served. A trial of run 15 without them took the top's hold-fix cells from
# 8.63% to 5.55% of its cell area.
TOP_DONT_USE    := $(DMC_DONT_USE) HB1xp67* HB2xp67*
TOP_REPAIR_VARS := DONT_USE_CELLS='$(TOP_DONT_USE)'

# Each stage of the flow saves its database, and make restarts from the
# first stage whose inputs changed.
# layout_stages RESULTS,CONFIG,BUILD,VARIABLES,NETLIST,SDC,FLOORPLAN_DEPS,MACRO_DEPS,GRID_DEPS,GDS_DEPS,
#               REPAIR_VARIABLES (added to VARIABLES from the clock tree on)
define layout_stages
$(1)/2_1_floorplan.odb: $(5) $(6) flow/common.mk flow/stages.mk $(2) $(7)
	mkdir -p $(1)
	cp $(5) $(1)/1_2_yosys.v
	cp $(6) $(1)/1_2_yosys.sdc
	$$(call run_flow,$(2),$(3),do-1_synth do-2_1_floorplan,$(4))

$(1)/2_2_floorplan_macro.odb: $(1)/2_1_floorplan.odb $(8)
	$$(call run_flow,$(2),$(3),do-2_2_floorplan_macro,$(4))

$(1)/2_3_floorplan_tapcell.odb: $(1)/2_2_floorplan_macro.odb
	$$(call run_flow,$(2),$(3),do-2_3_floorplan_tapcell,$(4))

$(1)/2_floorplan.odb: $(1)/2_3_floorplan_tapcell.odb $(9)
	$$(call run_flow,$(2),$(3),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(4))

$(1)/3_1_place_gp_skip_io.odb: $(1)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$$(call run_flow,$(2),$(3),do-3_1_place_gp_skip_io,$(4))

$(1)/3_place.odb: $(1)/3_1_place_gp_skip_io.odb
	$$(call run_flow,$(2),$(3),do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc,$(4))

# In shift mode scan_clk reaches every clock root, so the top delays it
# ahead of each root by that root's offset in func mode (shift_roots.tcl,
# in a session of the fast corner alone).
$(1)/4_cts.odb: $(1)/3_place.odb flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
                  flow/scripts/port_buffers.tcl flow/scripts/dfi_roots.tcl flow/scripts/shift_roots.tcl flow/scripts/clock_muxes.tcl \
                  flow/scripts/scan_in_gates.tcl \
                  $(subst _func,_shift,$(6))
	$$(call run_flow,$(2),$(3),do-4_1_cts,$(4) $(11))
	$$(call run_flow,$(2),$(3),run,$(4) $(11) CORNERS=fast DMC_SHIFT_SDC=$(abspath $(subst _func,_shift,$(6))) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/shift_roots.tcl RUN_LOG_NAME_STEM=4_2_shift_roots)
	$$(call run_flow,$(2),$(3),do-4_cts,$(4) $(11))
	cp $(1)/4_2_shift_roots.odb $(1)/4_cts.odb

$(1)/5_1_grt.odb: $(1)/4_cts.odb
	$$(call run_flow,$(2),$(3),do-5_1_grt,$(4) $(11))

$(1)/5_3_fillcell.odb: $(1)/5_1_grt.odb
	$$(call run_flow,$(2),$(3),do-5_2_route do-5_3_fillcell,$(4) $(11))

# Hold is repaired once more on the extracted wires of the routed level, in
# each mode that the level's DMC_ECO_MODES names, since the flow before
# routing repairs only the functional one.
$(1)/5_3_fillcell.spef: $(1)/5_3_fillcell.odb flow/scripts/eco_extract.tcl
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_3_fillcell \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract)

$(1)/5_4_eco_func.odb: $(1)/5_3_fillcell.spef flow/scripts/eco_hold.tcl $(DMC_ECO_REPAIR)
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_3_fillcell DMC_ECO_OUTPUT=5_4_eco_func \
	  DMC_ECO_MODE=func DMC_ECO_SDC=$(abspath $(6)) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_func)

$(1)/5_4_eco_func.spef: $(1)/5_4_eco_func.odb
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_4_eco_func \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract)

$(1)/5_5_eco_shift.odb: $(1)/5_4_eco_func.spef $(subst _func,_shift,$(6))
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_4_eco_func DMC_ECO_OUTPUT=5_5_eco_shift \
	  DMC_ECO_MODE=shift DMC_ECO_SDC=$(abspath $(subst _func,_shift,$(6))) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_shift)

# At TT the PHY window is the union of the SS and FF windows (70 to 280 ps),
# which no session of the slow and fast corners sees, so func hold is
# repaired once more in a session of the typical corner alone, where the
# level's DMC_ECO_MODES names it.
$(1)/5_5_eco_shift.spef: $(1)/5_5_eco_shift.odb
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_5_eco_shift \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract)

$(1)/5_6_eco_typical.odb: $(1)/5_5_eco_shift.spef
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_5_eco_shift DMC_ECO_OUTPUT=5_6_eco_typical \
	  DMC_ECO_MODE=func_tt DMC_ECO_SDC=$(abspath $(6)) CORNERS=typical DMC_PHY_WINDOW= \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_typical)

# An SDC read with two corners loaded takes each port budget's reference
# register from one of them, so at FF the session above launches the fabric
# inputs about 12 ps later than sign-off's session of FF alone (run 17).
# Func hold at FF is therefore repaired once more in a session of the fast
# corner alone, where the level's DMC_ECO_MODES names it.
$(1)/5_6_eco_typical.spef: $(1)/5_6_eco_typical.odb
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_6_eco_typical \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_extract)

$(1)/5_7_eco_fast.odb: $(1)/5_6_eco_typical.spef
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_6_eco_typical DMC_ECO_OUTPUT=5_7_eco_fast \
	  DMC_ECO_MODE=func_ff DMC_ECO_SDC=$(abspath $(6)) CORNERS=fast DMC_PHY_WINDOW=fast \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_fast)

# For the same reason the sessions above, which load FF, time the fabric
# inputs at SS from a reference register that sign-off's session of SS
# alone does not take, and their hold cells on those inputs then cost setup
# at SS that they do not see. Func setup is repaired last, by cell sizes
# alone, in a session of the slow corner alone, where the level's
# DMC_ECO_MODES names it.
$(1)/5_7_eco_fast.spef: $(1)/5_7_eco_fast.odb
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_7_eco_fast \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_extract)

$(1)/5_8_eco_slow.odb: $(1)/5_7_eco_fast.spef
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_7_eco_fast DMC_ECO_OUTPUT=5_8_eco_slow \
	  DMC_ECO_MODE=func_ss DMC_ECO_SDC=$(abspath $(6)) CORNERS=slow DMC_PHY_WINDOW=slow \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_8_eco_slow)

# The SS session's setup repair can take FF hold from a pin that the fast
# session left with its margin (run 23: a FIFO data pin, from over 20 ps to
# 0.1 ps, which sign-off read as -2.5 ps). A last session of the fast corner
# alone pads such ends within the setup slack at SS that the SS session
# leaves, where the level's DMC_ECO_MODES names it.
$(1)/5_8_eco_slow.spef: $(1)/5_8_eco_slow.odb
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_8_eco_slow \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_extract)

$(1)/5_9_eco_final.odb: $(1)/5_8_eco_slow.spef
	$$(call run_flow,$(2),$(3),run,$(4) $(11) DMC_ECO_INPUT=5_8_eco_slow DMC_ECO_OUTPUT=5_9_eco_final \
	  DMC_ECO_MODE=func_ff_final DMC_ECO_SDC=$(abspath $(6)) CORNERS=fast DMC_PHY_WINDOW=fast \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_9_eco_final)

$(1)/5_route.odb: $(1)/5_9_eco_final.odb
	cp $(1)/5_9_eco_final.odb $(1)/5_route.odb
	$$(call run_flow,$(2),$(3),do-5_route.sdc,$(4) $(11))

$(1)/6_final.odb: $(1)/5_route.odb
	$$(call run_flow,$(2),$(3),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(4) $(11))

$(1)/6_final.gds: $(1)/6_final.odb $(10)
	$$(call run_flow,$(2),$(3),do-gds,$(4) $(11))
endef

.PHONY: all synth-chan synth-top floorplan-chan place-chan floorplan-top place-top \
        abstract-chan route-chan route-top lint sim sim-runs check-floorplan check-floorplan-cases clean-chan clean-top

all: route-top

# ============================================================================
# Synthesis
# ============================================================================
synth-chan: $(CHAN_NETLIST)
synth-top: $(TOP_NETLIST)

$(CHAN_NETLIST): $(CHAN_RTL) $(CHAN_SDC) tools/synth.tcl tools/tools.mk flow/common.mk
	$(call run_synth,dmc_channel,$(CHAN_BUILD)/synth,$(abspath $(CHAN_SDC)),$(abspath $(CHAN_RTL)),,)
	@cat $(CHAN_BUILD)/synth/cell_counts.rpt

# The partition is a black box here, timed by its slow view.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/common.mk $(CHAN_LIB)
	$(call run_synth,geelbek_dmc,$(TOP_BUILD)/synth,$(abspath $(TOP_SDC)),$(abspath $(TOP_RTL)),$(SRAM_LIBS) $(abspath $(CHAN_LIB)),dmc_channel)
	@cat $(TOP_BUILD)/synth/cell_counts.rpt

# ============================================================================
# Partition layout
# ============================================================================
floorplan-chan: $(CHAN_RESULTS)/2_floorplan.odb
place-chan: $(CHAN_REPORTS)/place_summary.rpt $(CHAN_BUILD)/dmc_channel_place.png
abstract-chan: $(CHAN_LEF)
route-chan: $(CHAN_GDS) $(CHAN_LEF) $(CHAN_REPORTS)/final_summary.rpt $(CHAN_BUILD)/dmc_channel_final.png

$(eval $(call layout_stages,$(CHAN_RESULTS),flow/dmc_channel/config.mk,$(CHAN_BUILD),$(CHAN_VARS),\
  $(CHAN_NETLIST),$(CHAN_SDC),\
  flow/scripts/floorplan_channel.tcl flow/scripts/pins_channel.tcl flow/scripts/edge_pins.tcl \
  flow/scripts/scan_swap.tcl,,flow/scripts/pdn_channel.tcl))

$(CHAN_REPORTS)/place_summary.rpt: $(CHAN_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$(call run_flow,flow/dmc_channel/config.mk,$(CHAN_BUILD),run,$(CHAN_VARS) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report)
	@cat $@

$(CHAN_BUILD)/dmc_channel_place.png: $(CHAN_REPORTS)/place_summary.rpt flow/scripts/picture.tcl
	$(call run_picture,$(abspath $(CHAN_RESULTS)/3_place.def),$(CELL_LEFS),$(abspath $@))

$(CHAN_REPORTS)/final_summary.rpt: $(CHAN_RESULTS)/6_final.odb flow/scripts/report_final.tcl \
                                   flow/scripts/cell_counts.tcl
	$(call run_flow,flow/dmc_channel/config.mk,$(CHAN_BUILD),run,$(CHAN_VARS) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary)
	@cat $@

$(CHAN_BUILD)/dmc_channel_final.png: $(CHAN_RESULTS)/6_final.odb flow/scripts/picture.tcl
	$(call run_picture,$(abspath $(CHAN_RESULTS)/6_final.def),$(CELL_LEFS),$(abspath $@))

# The top is built on the routed partition's views, one session a corner.
# CHAN_VIEW_STAGE=3_place gives views of the placement for early top trials.
CHAN_VIEW_STAGE ?= 6_final

# write_views CONFIG,BUILD,VARIABLES,STAGE,RESULTS,DESIGN
define write_views
	for corner in slow typical fast; do \
	  $(call run_flow,$(1),$(2),run,$(3) \
	    CORNERS=$$corner DMC_VIEW_CORNER=$$corner DMC_VIEW_STAGE=$(4) \
	    RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/abstract_level.tcl \
	    RUN_LOG_NAME_STEM=$(firstword $(subst _, ,$(4)))_abstract_$$corner) || exit 1; \
	done
	mkdir -p $(2)/abstract
	cp $(5)/$(6).lef $(2)/abstract/
	for corner in slow typical fast; do \
	  cp $(5)/$(6)_$$corner.lib $(2)/abstract/; \
	done
endef

$(CHAN_LEF) $(CHAN_VIEWS) &: $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).odb flow/scripts/abstract_level.tcl $(CHAN_SDC)
	$(call write_views,flow/dmc_channel/config.mk,$(CHAN_BUILD),$(CHAN_VARS),$(CHAN_VIEW_STAGE),$(CHAN_RESULTS),dmc_channel)

# ============================================================================
# Top layout
# ============================================================================
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_REPORTS)/place_summary.rpt $(TOP_BUILD)/geelbek_dmc_place.png
route-top: $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/final_summary.rpt $(TOP_BUILD)/geelbek_dmc_final.png

$(eval $(call layout_stages,$(TOP_RESULTS),flow/geelbek_dmc/config.mk,$(TOP_BUILD),$(TOP_VARS),\
  $(TOP_NETLIST),$(TOP_SDC),\
  $(CHAN_LEF) $(CHAN_VIEWS) flow/scripts/floorplan_top.tcl flow/scripts/top_plan.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/layer_rc_top.tcl,\
  flow/scripts/macro_place_top.tcl flow/scripts/pins_top.tcl flow/scripts/edge_pins.tcl,\
  flow/scripts/pdn_top.tcl,$(CHAN_GDS),$(TOP_REPAIR_VARS)))

$(TOP_RESULTS)/3_place.odb: flow/scripts/east_strip.tcl flow/scripts/east_strip_release.tcl

# The top's shift session pads the data pins that miss hold in shift mode
# within their func setup slack at SS, which this session writes from the
# func ECO's extracted wires (the SS window of the PHY latency).
$(TOP_RESULTS)/$(TOP_ECO_ROOM): $(TOP_RESULTS)/5_4_eco_func.spef flow/scripts/eco_func_room.tcl
	$(call run_flow,flow/geelbek_dmc/config.mk,$(TOP_BUILD),run,$(TOP_VARS) $(TOP_REPAIR_VARS) \
	  CORNERS=slow DMC_PHY_WINDOW=slow DMC_ECO_INPUT=5_4_eco_func DMC_ECO_SDC=$(abspath $(TOP_SDC)) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_func_room.tcl RUN_LOG_NAME_STEM=5_5_func_room)

$(TOP_RESULTS)/5_5_eco_shift.odb: $(TOP_RESULTS)/$(TOP_ECO_ROOM) flow/scripts/eco_shift_pads.tcl

# The top's fast session pads the registers fed by input ports within the
# same func setup slack.
$(TOP_RESULTS)/5_7_eco_fast.odb: $(TOP_RESULTS)/$(TOP_ECO_ROOM) flow/scripts/eco_port_pads.tcl

# The last fast session pads within the setup slack at SS that the SS
# session leaves.
$(TOP_RESULTS)/$(TOP_FINAL_ROOM): $(TOP_RESULTS)/5_8_eco_slow.spef flow/scripts/eco_func_room.tcl
	$(call run_flow,flow/geelbek_dmc/config.mk,$(TOP_BUILD),run,$(TOP_VARS) $(TOP_REPAIR_VARS) \
	  CORNERS=slow DMC_PHY_WINDOW=slow DMC_ECO_INPUT=5_8_eco_slow DMC_ECO_SDC=$(abspath $(TOP_SDC)) \
	  DMC_ECO_ROOM=$(TOP_FINAL_ROOM) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/eco_func_room.tcl RUN_LOG_NAME_STEM=5_9_ss_room)

$(TOP_RESULTS)/5_9_eco_final.odb: $(TOP_RESULTS)/$(TOP_FINAL_ROOM) flow/scripts/eco_port_pads.tcl

$(TOP_REPORTS)/place_summary.rpt: $(TOP_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$(call run_flow,flow/geelbek_dmc/config.mk,$(TOP_BUILD),run,$(TOP_VARS) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report)
	@cat $@

$(TOP_BUILD)/geelbek_dmc_place.png: $(TOP_REPORTS)/place_summary.rpt flow/scripts/picture.tcl
	$(call run_picture,$(abspath $(TOP_RESULTS)/3_place.def),$(CELL_LEFS) $(SRAM_LEFS) $(abspath $(CHAN_LEF)),$(abspath $@))

$(TOP_REPORTS)/final_summary.rpt: $(TOP_RESULTS)/6_final.odb flow/scripts/report_final.tcl \
                                  flow/scripts/cell_counts.tcl
	$(call run_flow,flow/geelbek_dmc/config.mk,$(TOP_BUILD),run,$(TOP_VARS) \
	  RUN_SCRIPT=$(DMC_ROOT)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary)
	@cat $@

$(TOP_BUILD)/geelbek_dmc_final.png: $(TOP_RESULTS)/6_final.odb flow/scripts/picture.tcl
	$(call run_picture,$(abspath $(TOP_RESULTS)/6_final.def),$(CELL_LEFS) $(SRAM_LEFS) $(abspath $(CHAN_LEF)),$(abspath $@))

# ============================================================================
# Floorplan checks
# ============================================================================
CHECK_SCRIPT := scripts/check_floorplan.tcl

check-floorplan: $(CHAN_REPORTS)/place_summary.rpt $(TOP_REPORTS)/place_summary.rpt
	CHECK_LEVEL=channel CHECK_DEF=$(CHAN_RESULTS)/3_place.def CHECK_LEFS='$(CELL_LEFS)' \
	CHECK_CONFIG='$(CHAN_FLOW)' $(call run_check,$(CHECK_SCRIPT),$(CHAN_BUILD)/check_floorplan.log) \
	  || { cat $(CHAN_BUILD)/check_floorplan.log; exit 1; }
	@tail -1 $(CHAN_BUILD)/check_floorplan.log
	CHECK_LEVEL=top CHECK_DEF=$(TOP_RESULTS)/3_place.def \
	CHECK_LEFS='$(CELL_LEFS) $(SRAM_LEFS) $(CHAN_LEF)' \
	CHECK_CONFIG='$(TOP_FLOW)' $(call run_check,$(CHECK_SCRIPT),$(TOP_BUILD)/check_floorplan.log) \
	  || { cat $(TOP_BUILD)/check_floorplan.log; exit 1; }
	@tail -1 $(TOP_BUILD)/check_floorplan.log

# Each bad case must fail the check on some item, after a complete run. A
# case's name tells its level.
check-floorplan-cases:
	mkdir -p build/check_cases
	@for case in tests/cases/check_floorplan_*; do \
	  name=$$(basename $$case); log=build/check_cases/$$name.log; \
	  level=top; case $$name in *_channel_*) level=channel;; esac; \
	  if CHECK_LEVEL=$$level CHECK_DEF=$$case/layout.def \
	     CHECK_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $$(ls $$case/*.lef 2>/dev/null)" \
	     CHECK_CONFIG=$$case/config.mk $(call run_check,$(CHECK_SCRIPT),$$log); then \
	    echo "$$name: passed, but must fail"; exit 1; \
	  elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$name: the check did not finish"; tail -3 $$log; exit 1; \
	  else \
	    echo "$$name: fails as it must ($$(grep -c '^FAIL' $$log) items)"; \
	  fi; \
	done

# ============================================================================
# Lint and simulation
# ============================================================================
lint:
	$(LINT_CMD) --top-module geelbek_dmc $(TOP_RTL) $(MODEL_FILES)

# The bench's file list, where tb/ has one, else its packages and modules
# after the RTL and the models of the SRAMs and the clock gate.
SIM_LIST     ?= $(firstword $(wildcard tb/*.f))
SIM_FILES    ?= $(call packages_first,$(wildcard model/*_pkg.sv) $(TOP_RTL) $(MODEL_FILES) \
                  $(sort $(wildcard tb/*.sv)))
SIM_TOP      ?= dmc_tb
SIM_ARGS     ?=

sim:
	mkdir -p build/sim
	$(SIM_CMD) $(if $(SIM_LIST),-f $(SIM_LIST),$(SIM_FILES)) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  $(SIM_ARGS) 2>&1 | tee build/sim/sim.log; exit $${PIPESTATUS[0]}

# The bench's runs beside the sign-off command's list, which holds at most 12.
# A run passes only when BENCH PASS is its last line.
SIM_RUNS     ?= reset_init_held region_live_limit region_lap horizon_passed passover_mark \
                phy_skew release_burst release_switch horizon_walk horizon_prefill horizon_full_run \
                horizon_gaps

sim-runs:
	mkdir -p build/sim
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=build/sim/$$run.log; \
	  $(SIM_CMD) $(if $(SIM_LIST),-f $(SIM_LIST),$(SIM_FILES)) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    +test=$$run +seed=1 > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "$$run: BENCH PASS"; \
	  else \
	    echo "$$run: failed ($$(tail -1 $$log))"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-runs: failed:$$failed"; exit 1; fi

# ============================================================================
# Clean
# ============================================================================
clean-chan:
	rm -rf $(CHAN_BUILD)

clean-top:
	rm -rf $(TOP_BUILD)

-include mk/*.mk
