# CLOCK PADDING ON THE ROUTES
# The padding step runs again for the tree tops, now against the global
# routes: the tree's region pads come out and the regions are padded anew.
# The new cells are placed and routed in one incremental session.
# The leaf nets of clk_core wait for the extracted parasitics of the ECO
# stage, and those of clk_cam are padded here.
global_route -start_incremental
set pad_parasitics -global_routing
set pad_levels {region leaf}
set pad_leaf_clocks {clk_cam}
set pad_redo_regions 1
set pad_region_over $::env(CLOCK_REGION_PAD_OVER)
source $::env(FLOW_DIR)/clock_pad.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_pad.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The SRAM views carry an antenna gate area, so nets into the macros are
# repaired too. The margin keeps each net well below the ratio, since the
# detailed routes come out longer than the global ones.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set clock_report $::env(REPORTS_DIR)/grt_clock.rpt
source $::env(FLOW_DIR)/report_clock.tcl
