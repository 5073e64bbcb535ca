read_db $::env(HANDOFF_DB)

# the kit has one set of interconnect rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_PLATFORM)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUTPUT)
