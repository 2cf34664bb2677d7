source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb $::env(EXTRACT_SDC)

# The kit's resistance of one cut of each via layer, in ohms, which the
# technology LEF gives far lower for via3 and via4.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The spares' tie nets stay unrouted special nets until the step after the
# ECO, and the extractor refuses an open net. They carry a constant, so they
# are left out of this session, which writes no database.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
    odb::dbNet_destroy $net
  }
}

# Both corners from the kit's rules, as sign-off extracts them: the max model
# for the slow corner and the min model for the fast one. Extraction drops
# the router's patches, so this session writes no database.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
}
