# EXTRACTION OF A ROUTED DATABASE
# In: IN_DB. Out: OUT_SPEF.
# extract_parasitics drops the router's patches from the database, so it runs in a
# session of its own, and the stage that uses the parasitics reads the database afresh.
read_db $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
