source $::env(FLOW_DIR)/port_buffers.tcl

# SCAN ENABLE SLEW
# The functional SDC holds scan_en at 0, so the timer gives its buffer tree
# no slew and the repair leaves it alone, while sign-off holds the tree to the
# slew limit in every mode. The case analysis is lifted for one repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

source $::env(FLOW_DIR)/region_members.tcl
