# Extraction of a saved database in a session of its own
#
# Extraction drops the detailed router's patches from the database that it
# reads, so the ECO stage never extracts the database that it goes on to edit.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
