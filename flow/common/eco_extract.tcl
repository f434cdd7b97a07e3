# =============================================================================
# eco_extract.tcl : extraction of a written database, in a session of its own
# =============================================================================

# Extraction drops the router's patch wires from the database it runs on,
# so the ECO stage extracts a written copy here and reads back the SPEF.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
