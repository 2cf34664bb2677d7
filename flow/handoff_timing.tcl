# ONE CORNER
# With several corners loaded, every view gets the slow corner's
# clock-to-output times, so each corner runs in a session of its own.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ANNOTATION AND SLACK
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_TIMING_MODEL)
