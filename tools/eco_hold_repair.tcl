# ============================================================================
# eco_hold_repair.tcl : setup and hold repair of the routed ECO stage
# ============================================================================

# Where the level asks for it (DMC_ECO_SETUP_MODES), the ends that miss
# setup by its margin (DMC_ECO_SETUP_MARGIN, default 0) first get larger or
# faster cells, and no buffer, so that every other net keeps its route.
if {[env_var_exists_and_non_empty DMC_ECO_SETUP_MODES]
    && [lsearch -exact $::env(DMC_ECO_SETUP_MODES) $::env(DMC_ECO_MODE)] >= 0} {
  set dmc_setup_margin 0
  if {[env_var_exists_and_non_empty DMC_ECO_SETUP_MARGIN]} {
    set dmc_setup_margin $::env(DMC_ECO_SETUP_MARGIN)
  }
  repair_timing -setup \
    -sequence "size,vt_swap" \
    -setup_margin $dmc_setup_margin \
    -verbose
}

# Only ends that miss the hold margin get cells, and no placed cell moves,
# so the routed wires of every other net stay as they are.
repair_timing -hold \
  -hold_margin $::env(DMC_ECO_HOLD_MARGIN) \
  -hold_missed_only \
  -skip_cell_moves \
  -verbose
