# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# Each tool gets four threads on four pinned cores.
CPUS             ?= 8-11
THREADS          ?= 4
PINNED            = taskset -c $(CPUS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_EXE         = gatesyn
SYNTH_SCRIPT      = $(DMC_ROOT)/tools/synth.tcl
SYNTH_LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_KINDS   = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                    OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                    SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_CELL_LIBS   = $(foreach vt,$(ASAP7_USE_VT),\
                      $(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_LIB_KINDS))))

# The instantiated clock gates (ICGx1) stay usable; the flow's list bars ICG*.
SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*

# run_synth TOP,OUT_DIR,SDC,RTL,MACRO_LIBS,BLACKBOXES
define run_synth
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL_FILES='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff \
	$(PINNED) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_EXE           = /usr/local/bin/laypnr

# run_flow CONFIG,WORK_DIR,TARGETS,EXTRA_VARIABLES
# The stock flow's do- targets name no order among themselves, so the flow
# runs with one job: with a free slot from the ci lanes' jobserver, CI of
# run 17 ran do-6_report before do-6_1_fill had written its database.
define run_flow
	$(PINNED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(DMC_ROOT)/$(1) WORK_HOME=$(DMC_ROOT)/$(2) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DMC_DONT_USE)' $(4) $(3)
endef

# The hold repair of the routed ECO stage, sourced by flow/scripts/eco_hold.tcl
export DMC_ECO_REPAIR = $(DMC_ROOT)/tools/eco_hold_repair.tcl

# The repair of nets held by case analysis, sourced by flow/scripts/cts_post.tcl
export DMC_CASE_PORT_REPAIR = $(DMC_ROOT)/tools/case_port_repair.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router writes no picture and OpenROAD can't read its database, so the
# picture comes from the placed DEF in OpenROAD.
PICTURE_EXE       = openroad

# run_picture DEF,LEFS,IMAGE
define run_picture
	PICTURE_DEF='$(1)' PICTURE_LEFS='$(2)' PICTURE_IMAGE='$(3)' QT_QPA_PLATFORM=offscreen \
	$(PINNED) $(PICTURE_EXE) -no_init -no_splash -exit $(DMC_ROOT)/flow/scripts/picture.tcl \
	  > $(basename $(3)).log 2>&1
endef

# ----------------------------------------------------------------------------
# Own checks on a layout
# ----------------------------------------------------------------------------
# run_check SCRIPT,LOG (variables for the script in the environment)
define run_check
	$(PINNED) $(PNR_EXE) -no_init -exit $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Lint and simulation
# ----------------------------------------------------------------------------
LINT_CMD          = $(PINNED) verilator --lint-only -Wall
SIM_CMD           = $(PINNED) poppy sim --threads $(THREADS)
SIM_SEED         ?= 1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Layout and timing checks run in the router, the four-state start and the
# scan shift in the simulator. The scan shift takes its cell models from the
# typical Liberty through Yosys, because the platform's Verilog models cover
# only the RVT cells. The clock gate keeps the project's own model.
CHECK_PNR_CMD     = $(PINNED) $(PNR_EXE) -threads $(THREADS) -no_init -exit
CHECK_SIM_CMD     = $(SIM_CMD) --build-threads $(THREADS) --seed $(SIM_SEED)
CHECK_MODELS_CMD  = $(PINNED) yosys -q

# run_layout_check SCRIPT,LOG (variables for the script in the environment)
define run_layout_check
	$(CHECK_PNR_CMD) $(1) > $(2) 2>&1
endef

# run_check_sim FILES,TOP,PLUSARGS,LOG
define run_check_sim
	$(CHECK_SIM_CMD) --top $(2) $(1) $(3) > $(4) 2>&1
endef

# run_cell_models LIBS,OUT
define run_cell_models
	$(CHECK_MODELS_CMD) -p '$(foreach lib,$(1),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) delete ICG*; write_verilog -noattr $(2)' > $(2).log 2>&1
endef
