# ============================================================================
# config.mk : layout settings of the dmc_channel partition
# ============================================================================

include $(DMC_ROOT)/flow/common.mk
include $(DMC_ROOT)/flow/stages.mk

export DESIGN_NAME       = dmc_channel
export DESIGN_NICKNAME   = dmc_channel
export FLOW_VARIANT      = base
export SDC_FILE          = $(DMC_CHAN_SDC)
export DMC_LEVEL_SDC     = $(DMC_CHAN_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A low, wide outline: height over width. The core is sized from the netlist
# at 66%, before the scan swap adds area.
export CORE_UTILIZATION  = 66
export CORE_ASPECT_RATIO = 0.16
export CORE_MARGIN       = 1.08

export MAX_ROUTING_LAYER = M6

# The pins are placed in the floorplan step through FOOTPRINT_TCL, which
# also keeps the flow's own pin placement from running later.
export PRE_FLOORPLAN_TCL   = $(DMC_ROOT)/flow/scripts/floorplan_channel.tcl
export FOOTPRINT_TCL       = $(DMC_ROOT)/flow/scripts/pins_channel.tcl
export POST_FLOORPLAN_TCL  = $(DMC_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL             = $(DMC_ROOT)/flow/scripts/pdn_channel.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by the clock that the func constraints put on each flop, with the
# scan port bits they take.
export DMC_SCAN_CHAINS   = core_clk:0,1,2,3

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DMC_ROOT)/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Registers on port paths must sit within 30 ps of the clock's mean arrival.
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -max_skew 40

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Both modes get their hold repaired on the extracted wires.
export DMC_ECO_MODES     = func shift
