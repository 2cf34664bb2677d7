# The camera clock's leaves wait for the global routes. Padded against the
# placement's estimates, the padded leaves ended 0.19 ns above the latest
# unpadded one once routed, and 0.16 ns when padded against the routes.
set pad_leaf_clocks {clk_core}
source $::env(FLOW_DIR)/clock_pad.tcl

# TIMING AGAINST THE BUILT TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

keep_clock_network
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set clock_report $::env(REPORTS_DIR)/cts_clock.rpt
source $::env(FLOW_DIR)/report_clock.tcl
