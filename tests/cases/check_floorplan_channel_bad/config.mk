# ============================================================================
# config.mk : settings that miss the partition's targets
# ============================================================================

# routes on M7 and starts at 50%
export CORE_UTILIZATION    = 50
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export DMC_SCAN_CHAINS     = core_clk:0,1,2 dfi_clk:3
export DMC_SYNC_FIRST_STAGE = *stage1*
