# GLOBAL ROUTE
# The layer adjustments go in the hook and not in FASTROUTE_TCL, since the
# placer reads that file too and would inflate the cells by them.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export ROUTE_LAYER_ADJUSTMENTS = met1 0.6 met2 0.45 met3 0.2 met4 0.15
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# ANTENNAS
# The stock repair after global route runs without a ratio margin, so our own
# hook repairs instead. The repair after detailed routing stays.
export SKIP_ANTENNA_REPAIR   = 1
export ANTENNA_RATIO_MARGIN  = 30

# FINISH
# No metal fill in the block. The chip's fill runs over the whole die, and
# the stock stream puts USE_FILL's shapes on the wrong layers.
export USE_FILL = 0

# ECO
# Hold is mended with a smaller margin than before routing, since the
# parasitics are extracted by now. The clock trees are padded again where
# their skew comes within the margin of the specification's limit, which the
# rerouted nets then move by a few tens of ps.
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 10
export ECO_SKEW_LIMITS = clk_core 0.6 clk_cam 0.5
export ECO_SKEW_MARGIN = 0.1
