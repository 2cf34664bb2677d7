# CLOCK TREE
# Our own trunk of inverter pairs joins the root mux to the taps that the
# floorplan fixed. The tree builder grows only the trees below the taps, and
# our padding step then evens out their latencies.
export PRE_CTS_TCL             = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TRUNK_INVERTER    = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAP_DRIVER        = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_PAIR_LENGTH = 1300
export CLOCK_LEAF_GATE_SINKS   = 16
export CLOCK_LEAF_DRIVER       = sky130_fd_sc_hd__clkbuf_16
export CTS_ARGS                = -apply_ndr none -sink_clustering_size 24 -sink_clustering_max_diameter 100 -max_slew 0.13

# Timing repair after the tree runs in POST_CTS_TCL, once the SDC has been
# read again against the built tree. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.15

# The timing repair removed the input buffers of some ports, which sign-off
# wants at every port that switches. From the tree on no repair removes
# buffers.
export SKIP_BUFFER_REMOVAL    = 1
export CLOCK_PAD_TOLERANCE    = 0.04
export CLOCK_LEAF_PAD_TOLERANCE = 0.06
export CLOCK_SINK_SLEW         = 0.2
export CLOCK_PAD_CELLS        = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
                                sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 \
                                sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
