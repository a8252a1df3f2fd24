# ============================================================================
# common.mk : kit, corner and cell settings of both levels
# ============================================================================

export PLATFORM          = asap7

# The slow corner (SS, 0.63 V, 100 C) is the one that placement times.
export CORNER            = WC

# The first flavour gives the flops, taps, ties and fill.
export ASAP7_USE_VT      = RVT LVT SLVT

# DFFHQx4 has no scan twin, and scan flops only come in by the swap after the
# floorplan. The platform overwrites DONT_USE_CELLS, so the Makefile passes
# this list on the flow's command line.
# The platform's weak *xp* cells stay barred, but for the HB delay cells,
# which give hold repair twice the delay of a buffer for two thirds of its
# area.
DMC_DONT_USE             = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
                           N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS   = 1
export GDS_ALLOW_EMPTY       = fake.*

# Register names of a synchronizer's first stage, for the scan stitch
export DMC_SYNC_FIRST_STAGE  = *stage1*

