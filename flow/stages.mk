# ============================================================================
# stages.mk : settings of both levels from the clock tree on
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repairs see the slow and the fast corner together. Each level adds its
# macros' views of each corner (DMC_SLOW_MACRO_LIBS, DMC_FAST_MACRO_LIBS).
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(DMC_SLOW_MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(DMC_FAST_MACRO_LIBS)

# A level's typical view is written in a session of that corner alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DMC_TYPICAL_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Port buffers are plain buffers: the smallest usable one would otherwise be
# an HB delay cell, now that hold repair may use those.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so timing is repaired
# only after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(DMC_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL      = $(DMC_ROOT)/flow/scripts/cts_post.tcl

# Hold is kept 5 ps in hand beyond the constraints' 10 ps of uncertainty,
# because flat timing reads hold inside a partition a few ps worse than the
# partition alone.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# The ECOs after routing pad only the ends whose hold on the extracted wires
# misses the same margin as before routing.
export DMC_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional constraints leave scan_en free in the flow, so that the
# chains' shift paths are timed and get hold repair, and the top leaves
# the DFI inputs' hold to the partitions.
export DMC_LAYOUT_FLOW   = 1
