# ============================================================================
# abstract_channel.tcl : partition LEF and slow timing view from placement
# ============================================================================

# The view is written from the partition's own constraints read with
# abstract_view set, so no driving cell of the slow library enters its arcs,
# and in a session that holds the slow corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set ::abstract_view 1
read_sdc $::env(DMC_CHAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/dmc_channel_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dmc_channel.lef
