# ============================================================================
# config.mk : settings of a top that misses its floorplan targets
# ============================================================================

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MACRO_ROWS_HALO_X   = 1
export DMC_SCAN_CHAINS     = core_clk:0,1,2,3,4,5,6 apb_clk:7
export DMC_SYNC_FIRST_STAGE = *stage1*
