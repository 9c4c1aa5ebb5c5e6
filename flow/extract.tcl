# =============================================================================
# extract.tcl
# Routed-wire parasitics in a session of their own
# =============================================================================

# OpenRCX reorders the routed wires of the database it extracts, so a
# database written after extraction has lost its short patches. Each
# extraction therefore runs here, on a database that nothing writes back.
read_db $::env(EXTRACT_DB)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
