set top $::env(TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out/reports

# LIBRARIES
# The slow corner comes first, since the first library sets the units; the SRAMs have a typical view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef]

# Latches and enable or scan flops are barred, so every register maps to a plain flop with a scan twin.
set_dont_use [concat $::env(DONT_USE_CELLS) {
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}]

# DESIGN
set rtl_options [list -top $top]
if {[info exists ::env(EDGES_PER_LINE)] && $::env(EDGES_PER_LINE) ne ""} {
    lappend rtl_options -parameter EDGES_PER_LINE=$::env(EDGES_PER_LINE)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep their names, values and polarity, so the sign-off comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_core_n rst_cam_n}
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An idle regional gate or a root select could otherwise be folded away.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical u_clk_*_mux.u_*]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/reports/registers.tsv

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_cell_usage -flat > $out/reports/cells.txt
report_check_types -violators > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt
