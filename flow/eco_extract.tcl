# ==============================================================================
# eco_extract.tcl    Parasitics of the routed database for the ECO
# ==============================================================================

read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
