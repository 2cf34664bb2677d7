source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/route_timing.rpt
set report [open $report_file w]

# TIMING BY CORNER
# Extracted with the kit's max rules at ss and its min rules at ff, 5% OCV.
puts $report "Routed timing, extracted parasitics (ns)"
puts $report [format "%-6s %-6s %9s %11s %9s" corner check WNS TNS failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    set wns [get_property [lindex $worst 0] slack]
    puts $report [format "%-6s %-6s %9.3f %11.3f %9d" $corner $check $wns $tns [llength $paths]]
  }
}

# ROUTING
set drc_count 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
foreach round {func shift} {
  if {[file exists $::env(REPORTS_DIR)/eco_${round}_drc.rpt]} {
    set drc_file $::env(REPORTS_DIR)/eco_${round}_drc.rpt
  }
}
if {[file exists $drc_file]} {
  set text [read [set handle [open $drc_file]]]
  close $handle
  set drc_count [regexp -all -line {^\s*violation type:} $text]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.log]
puts $report ""
puts $report "Router violations left: $drc_count (from [file tail $drc_file])"
puts $report "Antenna violations: $antennas"
close $report

report_design_area >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 2 -endpoint_path_count 1 -digits 3 >> $report_file
  report_checks -path_delay min -scene $corner -group_path_count 2 -endpoint_path_count 1 -digits 3 >> $report_file
}

# CLOCK REGIONS
set clock_report $::env(REPORTS_DIR)/route_clock.rpt
source $::env(FLOW_DIR)/report_clock.tcl

set report [open $report_file]
puts [read $report]
close $report
