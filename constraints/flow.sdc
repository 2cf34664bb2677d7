# CLOCKS
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_cam -period 16.0 [get_ports clk_cam]
set_clock_uncertainty -setup 0.48 [get_clocks clk_cam]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cam]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The layout repairs both modes in one pass, so test_mode is left free and the root muxes carry scan_clk and
# the functional clocks to the same registers. They never run together, because test_mode changes only
# with the clocks stopped.
set_clock_groups -physically_exclusive -group {clk_core clk_cam} -group {scan_clk}

# TEST CONTROLS
# test_mode is static, so its paths through the reset bypass are not timed.
set_false_path -from [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLEW LIMIT
# Equal to the cells' own Liberty limit, so it tightens nothing. It is the limit that holds the SRAM address
# and mask pins, whose view asks for 0.04 ns, a slew that no cell of the kit can drive.
set_max_transition 1.5 [current_design]

# CAMERA STREAMS
source /opt/signoff/sdc.tcl
set camera_edge [at_mean_arrival clk_cam]
set camera_inputs [get_ports cam*]
set_input_delay {*}$camera_edge -max 7.2 $camera_inputs
set_input_delay {*}$camera_edge -min 0.0 $camera_inputs

# RECORD STREAM
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 5.4 [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_edge -max 5.4 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rec_valid rec_data[*]}]

# TEST CONTROLLER
# The synchronous ports, the scan ports and scan_en are timed against scan_clk too, so that the shift paths
# from the pins get their hold repair. The asynchronous ports keep their one bound below in both modes.
# Only ports that already have a functional delay take -add_delay. On the others it would keep the delay
# set before the clock tree, without its reference pin, when the flow sources this file again.
set test_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$test_edge -max 16.0 $scan_inputs
set_input_delay {*}$test_edge -min 0.0 $scan_inputs
set_output_delay {*}$test_edge -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_edge -min 0.0 [get_ports {scan_out[*]}]

set shared_inputs [get_ports {cam* rec_ready}]
set_input_delay {*}$test_edge -max 16.0 -add_delay $shared_inputs
set_input_delay {*}$test_edge -min 0.0 -add_delay $shared_inputs
set shared_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$test_edge -max 16.0 -add_delay $shared_outputs
set_output_delay {*}$test_edge -min 0.0 -add_delay $shared_outputs

# CAMERA TO CORE CROSSINGS
# clk_cam and clk_core are asynchronous. The Gray write pointers cross through two-stage synchronizers and a
# FIFO row is read only once the synchronized pointer shows it written, so every such path gets one core
# period and no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]

# The Gray read pointers cross back to the write sides the same way.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]

# REGISTER PORT AND RESETS
# The host drives the register port with no clock of ours, and both resets are asserted asynchronously.
# reg_req and the resets enter synchronizers, and the rest is held still while reg_req is high, so each
# input only needs to arrive within one core period.
set asynchronous_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_core_n rst_cam_n}]
set_max_delay 12.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# reg_ack and reg_rdata are launched by core registers and held until the host lowers reg_req, which it
# sees through its own synchronizer.
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 12.0 -ignore_clock_latency -to $host_outputs
set_false_path -hold -to $host_outputs

# SCAN OUTPUTS
# In functional mode scan_out only shows the last flop of each chain, which the test controller samples
# in shift alone.
set_false_path -from [get_clocks {clk_core clk_cam}] -to [get_ports {scan_out[*]}]
