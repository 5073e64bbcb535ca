read_db $::env(HANDOFF_DB)

# layers that hold any shape are blocked whole, so nothing is routed over the block below its free layers
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
