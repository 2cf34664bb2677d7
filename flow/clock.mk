# CLOCK TREE
# Our own trunk of single inverters joins the root select to the taps that
# the floorplan fixed, and our own distribution runs below every tap and
# regional gate. The padding step then evens out their latencies.
export PRE_CTS_TCL             = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TRUNK_INVERTER     = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_STAGE_LENGTH = 1250
# The camera clock's arms run 2.6 mm from the split to the outer taps: two
# stages each, the second a little beyond the inner tap (um).
export CLOCK_CAM_STAGE_LENGTH   = 1300
export CLOCK_CAM_INNER_LEAD     = 20
# The stage ahead of the split drives both arms (shared) or is built once for
# each arm (arm). Paired stages put a second inverter beside each clk_core
# trunk stage (1) on the same nets.
export CLOCK_SPLIT_STAGES       = shared
export CLOCK_TRUNK_PAIRED       = 0
# Met3 spacing of the trunk nets, in um; empty for the default rule.
export CLOCK_TRUNK_SPACING      = 0.6
export CLOCK_TAP_INVERTER       = sky130_fd_sc_hd__clkinv_8
export CLOCK_TAP_BUFFER         = sky130_fd_sc_hd__clkbuf_8
# The drives at a tap are buffers while the levels below them invert an
# even number of times, and inverters otherwise. Each drive takes two loads,
# so that its wire to them stays short; the gate ahead of them sees only the
# buffers' small inputs. The whole gates of the always-on parts get buffer
# drives of their own, four gates to a drive, and a gate with few clusters
# drives them itself; behind a larger one each drive takes eight clusters.
export CLOCK_DRIVE_CELL         = sky130_fd_sc_hd__clkinv_16
export CLOCK_DRIVE_BUFFER       = sky130_fd_sc_hd__clkbuf_16
export CLOCK_DRIVE_SINKS        = 2
# The always-on parts and the camera clock run with the cameras stopped and
# are padded up to the regions anyway: their drives take eight loads, for
# fewer cells that toggle in idle.
export CLOCK_ALWAYS_ON_DRIVE_SINKS = 8
export CLOCK_WHOLE_GATE_DRIVE_SINKS = 4
export CLOCK_LEAF_DRIVE_SINKS   = 8
export CLOCK_GATE_DIRECT_LOADS  = 4
# Each level: name, cell, most loads and widest span (um, width plus height)
# of one cell's loads.
export CLOCK_LEVELS             = branch sky130_fd_sc_hd__clkinv_8 16 500 mid sky130_fd_sc_hd__clkinv_16 8 1e6
# Behind its gate a write side has a few dozen leaves close together, which
# clkbuf_16 drives of twelve reach without an inverter level. With eight
# drives of eight the gate itself took 0.6 ns, with four 0.47 ns. Its row
# gates of nine flops are copied only where their flops spread.
export CLOCK_CAM_LEVELS         = none
export CLOCK_CAM_DRIVE_SINKS    = 12
export CLOCK_CAM_LEAF_GATE_SINKS = 16
export CLOCK_CLUSTER_CELL       = sky130_fd_sc_hd__clkbuf_8
export CLOCK_CLUSTER_SINKS      = 16
export CLOCK_CLUSTER_SPAN       = 100
export CLOCK_LEAF_GATE_SINKS    = 8
export CLOCK_LEAF_GATE_SPAN     = 80
export CLOCK_WHOLE_GATE_SINKS   = 32
export CLOCK_WHOLE_GATE_REACH   = 250

# The whole network is our own by now, so the tree builder only keeps it and
# propagates the clocks.
export CTS_ARGS                 = -keep_tree -apply_ndr none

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
# At global routing a region pad is kept only while its distribution stays
# this far at most above the target (ns).
export CLOCK_REGION_PAD_OVER  = 0.0
# On the routed database these clocks get their region pads chosen again
# where a padded distribution ends above the unpadded ones.
export CLOCK_REGION_REDO_CLOCKS = clk_cam clk_core
export CLOCK_SINK_SLEW         = 0.2
export CLOCK_PAD_CELLS        = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
                                sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 \
                                sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
