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
  # The slow corner's own session, last of all, may also buffer
  # (DMC_ECO_SS_SETUP_MOVES), since only the new cells' nets are routed.
  set dmc_setup_moves "size,vt_swap"
  if {$::env(DMC_ECO_MODE) eq "func_ss" && [env_var_exists_and_non_empty DMC_ECO_SS_SETUP_MOVES]} {
    set dmc_setup_moves $::env(DMC_ECO_SS_SETUP_MOVES)
  }
  repair_timing -setup \
    -sequence $dmc_setup_moves \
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
