read_db $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).def
