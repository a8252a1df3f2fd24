# ============================================================================
# eco_extract.tcl : extracted wires of the routed level for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so
# this session writes the SPEF alone and the ECO reads the saved database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DMC_ECO_INPUT).odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DMC_ECO_INPUT).spef
