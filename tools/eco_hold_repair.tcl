# ============================================================================
# eco_hold_repair.tcl : hold repair of the routed ECO stage
# ============================================================================

# Only ends that miss the margin get cells, and no placed cell moves, so
# the routed wires of every other net stay as they are.
repair_timing -hold \
  -hold_margin $::env(DMC_ECO_HOLD_MARGIN) \
  -hold_missed_only \
  -skip_cell_moves \
  -verbose
