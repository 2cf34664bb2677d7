read_db $::env(HANDOFF_DATABASE)

# EXTRACTION
# The kit's resistance of one cut of each via layer, in ohms, which the
# technology LEF gives far lower for via3 and via4.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
