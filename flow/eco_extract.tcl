# ==============================================================================
# eco_extract.tcl    Parasitics of a routed database for the ECO stages
# ==============================================================================
# The database and SPEF default to the swap stage's (5_route.odb); the buffer
# stage names its own in RUPA_EXTRACT_DB and RUPA_EXTRACT_SPEF.

set db   [expr {[info exists ::env(RUPA_EXTRACT_DB)]   ? $::env(RUPA_EXTRACT_DB)   : "$::env(RESULTS_DIR)/5_route.odb"}]
set spef [expr {[info exists ::env(RUPA_EXTRACT_SPEF)] ? $::env(RUPA_EXTRACT_SPEF) : "$::env(RESULTS_DIR)/5_route_eco_before.spef"}]
read_db $db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
