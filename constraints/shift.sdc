# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# In shift mode scan_clk drives both clock roots, the resets reach the flops directly and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# TEST CONTROLLER
# Every port is timed against scan_clk with the same budget, the resets and the scan chains included.
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {cam* rec_ready reg_req reg_write reg_addr[*] reg_wdata[*] rst_core_n rst_cam_n scan_in[*]}]
set_input_delay {*}$test_edge -max 16.0 $shift_inputs
set_input_delay {*}$test_edge -min 0.0 $shift_inputs
set_output_delay {*}$test_edge -max 16.0 [all_outputs]
set_output_delay {*}$test_edge -min 0.0 [all_outputs]
