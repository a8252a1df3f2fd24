# ============================================================================
# equiv.mk : equivalence checker commands and options
# ============================================================================

# ----------------------------------------------------------------------------
# Cores and budget
# ----------------------------------------------------------------------------
EQUIV_CPUS        ?= 8-9
EQUIV_THREADS     ?= 2
EQUIV_BUDGET_S    ?= 1800
EQUIV_PINNED       = taskset -c $(EQUIV_CPUS)

# ----------------------------------------------------------------------------
# Tools and libraries
# ----------------------------------------------------------------------------
# The synthesis tool writes the reference from the RTL, as one flat module
# with the black boxes' ports in a file beside it.
EQUIV_REF_EXE      = gatesyn
EQUIV_EXE          = eqcheck
EQUIV_PYTHON      ?= python3
EQUIV_SCRIPTS      = $(DMC_ROOT)/tools/equiv
EQUIV_CELL_LIBS    = $(SYNTH_CELL_LIBS)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains are stitched only in the layout, so the scan outputs leave both
# designs, and scan stays off.
EQUIV_DROPPED_PORTS = scan_out
EQUIV_CONSTANTS     = scan_en=0 test_mode=0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A level is proved in two steps: the RTL against the synthesized netlist
# that the layout read, then that netlist against the routed one, register
# by register. One proof from the RTL straight to the routed top found no
# relation between the registers within 20 minutes.
#
# Only exit 0 with the verdict EQUIVALENT passes. The checker refuses paths
# through a symbolic link, so it starts in the physical folder, with its
# inputs one folder below.

# equiv_run DIR,EXPECT
define equiv_run
	cd -P $(1) && { $(EQUIV_PINNED) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/verdict.py --expect $(2) $(1)
endef

# equiv_rtl_step TOP,DIR,NETLIST,RTL,LIBS,CLOCKS,BLACKBOXES,EXPECT
define equiv_rtl_step
	@test -f '$(strip $(3))' || { echo "equiv $(1): no netlist $(strip $(3))"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/in
	$(EQUIV_PINNED) $(EQUIV_REF_EXE) ref --top $(1) $(addprefix --lib ,$(5)) \
	  $(addprefix --blackbox ,$(7)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
	  --threads $(EQUIV_THREADS) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) \
	  > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/drop_ports.py --top $(1) $(addprefix --port ,$(EQUIV_DROPPED_PORTS)) \
	  $(3) $(2)/in/net.v
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/write_job.py --top $(1) --step rtl \
	  --golden in/ref.v --candidate in/net.v --boxes in/ref.v.boxes \
	  $(addprefix --clock ,$(6)) $(addprefix --lib ,$(5)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) $(2)/job.yaml
	$(call equiv_run,$(2),$(8))
endef

# The black boxes' ports come from the RTL step's folder.
# equiv_layout_step TOP,DIR,SYNTH_NETLIST,NETLIST,LIBS,CLOCKS,BOXES,EXPECT
define equiv_layout_step
	@test -f '$(strip $(3))' || { echo "equiv $(1): no netlist $(strip $(3))"; exit 1; }
	@test -f '$(strip $(4))' || { echo "equiv $(1): no netlist $(strip $(4))"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(7) $(2)/in/boxes.v
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/drop_ports.py --top $(1) $(addprefix --port ,$(EQUIV_DROPPED_PORTS)) \
	  $(3) $(2)/in/synth.v
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/drop_ports.py --top $(1) $(addprefix --port ,$(EQUIV_DROPPED_PORTS)) \
	  $(4) $(2)/in/net.v
	$(EQUIV_PYTHON) $(EQUIV_SCRIPTS)/write_job.py --top $(1) --step layout \
	  --golden in/synth.v --candidate in/net.v --boxes in/boxes.v \
	  $(addprefix --clock ,$(6)) $(addprefix --lib ,$(5)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) $(2)/job.yaml
	$(call equiv_run,$(2),$(8))
endef

# Both netlists are copied first, so a layout run that ends meanwhile can't
# mix its netlists into one proof.
# equiv_level TOP,DIR,SYNTH_NETLIST,NETLIST,RTL,LIBS,CLOCKS,BLACKBOXES
define equiv_level
	@test -f '$(strip $(3))' || { echo "equiv $(1): no netlist $(strip $(3))"; exit 1; }
	@test -f '$(strip $(4))' || { echo "equiv $(1): no netlist $(strip $(4))"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	cp $(3) $(2)/synth.v
	cp $(4) $(2)/routed.v
	$(call equiv_rtl_step,$(1),$(2)/rtl,$(2)/synth.v,$(5),$(6),$(7),$(8),equivalent)
	$(call equiv_layout_step,$(1),$(2)/layout,$(2)/synth.v,$(2)/routed.v,$(6),$(7),\
	  $(2)/rtl/in/ref.v.boxes,equivalent)
endef
