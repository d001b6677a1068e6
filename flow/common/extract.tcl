# ============================================================================
# extract.tcl  Parasitics of a routed database for the ECO
# ============================================================================

# Extraction rewrites the router's pin patches, so it runs in a session of
# its own and the ECO reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
