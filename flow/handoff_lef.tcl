read_db $::env(HANDOFF_DATABASE)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
