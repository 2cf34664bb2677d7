# CLOCKS
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_cam -period 16.0 [get_ports clk_cam]
set_clock_uncertainty -setup 0.48 [get_clocks clk_cam]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cam]

# TEST CONTROLS
# In functional mode both clock roots take their own clock, the reset synchronizers are in the path and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# CAMERA TO CORE CROSSINGS
# clk_cam and clk_core are asynchronous. The Gray write pointers cross through three-stage synchronizers and a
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
# sees through its own synchronizer. reg_rdata is launched one cycle ahead of reg_ack, and its tighter bound
# leaves it settled at the pins at least 3.4 ns before reg_ack rises (12 - 8 ns, less the 0.6 ns skew limit).
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 12.0 -ignore_clock_latency -to [get_ports reg_ack]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {reg_rdata[*]}]
set_false_path -hold -to $host_outputs

# SCAN PORTS
# In functional mode the chains hold still. scan_in only reaches the first flop of each chain and scan_out
# only shows the last one, and the test controller samples neither, so both are bounded like the host pins.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 12.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
