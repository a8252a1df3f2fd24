# ============================================================================
# equiv.mk : routed netlists of both levels proved equal to the RTL
# ============================================================================

include tools/equiv.mk

# ============================================================================
# Inputs
# ============================================================================
# The synthesized netlist is the copy that the layout read. A missing
# netlist fails its level: no earlier one stands in for the routed one.
EQUIV_CHAN_SYNTH   ?= $(CHAN_RESULTS)/1_2_yosys.v
EQUIV_CHAN_NETLIST ?= $(CHAN_RESULTS)/6_final.v
EQUIV_TOP_SYNTH    ?= $(TOP_RESULTS)/1_2_yosys.v
EQUIV_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
EQUIV_WORK         ?= build/equiv

EQUIV_CHAN_CLOCKS  := core_clk
EQUIV_TOP_CLOCKS   := core_clk apb_clk $(addprefix dfi_clk,0 1 2 3 4 5 6 7) scan_clk

# The partition and the SRAMs are black boxes of the top, compared at their
# pins.
EQUIV_TOP_LIBS     := $(EQUIV_CELL_LIBS) $(SRAM_LIBS)

.PHONY: equiv equiv-chan equiv-top equiv-bad

# ============================================================================
# Levels
# ============================================================================
equiv: equiv-chan equiv-top

equiv-chan:
	$(call equiv_level,dmc_channel,$(EQUIV_WORK)/dmc_channel,$(EQUIV_CHAN_SYNTH),$(EQUIV_CHAN_NETLIST),\
	  $(CHAN_RTL),$(EQUIV_CELL_LIBS),$(EQUIV_CHAN_CLOCKS),)

equiv-top:
	$(call equiv_level,geelbek_dmc,$(EQUIV_WORK)/geelbek_dmc,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_NETLIST),\
	  $(TOP_RTL),$(EQUIV_TOP_LIBS),$(EQUIV_TOP_CLOCKS),dmc_channel)

# ============================================================================
# Bad cases
# ============================================================================
# Each step must find a difference where one XOR2 of the partition became
# an XNOR2: in the synthesized netlist for the RTL step, in the routed one
# for the layout step. No answer, a refusal or a pass fails the target.
EQUIV_BAD          := $(EQUIV_WORK)/equiv_bad

equiv-bad:
	@test -f '$(EQUIV_CHAN_SYNTH)' || { echo "equiv-bad: no netlist $(EQUIV_CHAN_SYNTH)"; exit 1; }
	@test -f '$(EQUIV_CHAN_NETLIST)' || { echo "equiv-bad: no netlist $(EQUIV_CHAN_NETLIST)"; exit 1; }
	mkdir -p $(EQUIV_BAD)
	$(EQUIV_PYTHON) tests/cases/equiv_bad/flip_gate.py $(EQUIV_CHAN_SYNTH) $(EQUIV_BAD)/synth_flipped.v
	$(EQUIV_PYTHON) tests/cases/equiv_bad/flip_gate.py $(EQUIV_CHAN_NETLIST) $(EQUIV_BAD)/routed_flipped.v
	$(call equiv_rtl_step,dmc_channel,$(EQUIV_BAD)/rtl,$(EQUIV_BAD)/synth_flipped.v,\
	  $(CHAN_RTL),$(EQUIV_CELL_LIBS),$(EQUIV_CHAN_CLOCKS),,different)
	$(call equiv_layout_step,dmc_channel,$(EQUIV_BAD)/layout,$(EQUIV_CHAN_SYNTH),\
	  $(EQUIV_BAD)/routed_flipped.v,$(EQUIV_CELL_LIBS),$(EQUIV_CHAN_CLOCKS),\
	  $(EQUIV_BAD)/rtl/in/ref.v.boxes,different)
