# One round for each mode. The functional round mends setup, hold, clock
# skew, slew and load; the shift round only the scan paths that the
# functional constraints leave untimed. The port budgets of either SDC need
# the built tree.
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $::env(ECO_SDC)
source $::env(FLOW_DIR)/global_route_setup.tcl
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_regions.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${input}_$corner.spef
}
set_propagated_clock [all_clocks]

file delete -force $::env(REPORTS_DIR)/eco_${mode}_drc.rpt

proc finish_round {input output mode} {
  if {$mode eq "func"} {
    orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
  } else {
    file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/$output.sdc
  }
}

proc worst_of {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# WHAT FAILS
set setup_slack [worst_of max]
set hold_slack [worst_of min]
puts [format "ECO %s: extracted worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $setup_slack $hold_slack]
set skew_over 0
foreach {clock limit} [expr {$mode eq "func" ? $::env(ECO_SKEW_LIMITS) : {}}] {
  set mux [expr {$clock eq "clk_core" ? "u_clk_core_mux" : "u_clk_cam_mux"}]
  set root [clock_root_net $mux]
  set skew [tree_skew $root $clock]
  puts [format "ECO %s: %s skew %.3f ns against %.3f ns" $mode $clock $skew $limit]
  if {$skew > $limit - $::env(ECO_SKEW_MARGIN)} {
    set skew_over 1
  }
}
# The scan enable tree is judged with its case analysis lifted, as sign-off
# holds it to the limits in every mode.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "ECO $mode: $slew_misses slew and $cap_misses capacitance violations"
if {$setup_slack >= 0 && $hold_slack >= 0 && !$skew_over && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO $mode: nothing fails, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  if {$mode eq "func"} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_SDC) $::env(RESULTS_DIR)/$output.sdc
  } else {
    file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/$output.sdc
  }
  exit
}

# ROUND
# Fillers out, then the edits against the extracted parasitics. Only the new
# and resized cells move while the rest stay locked.
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Skew over its limit: the leaf nets of the trees are padded up to the latest
# one, measured on the extracted parasitics.
if {$skew_over} {
  set pad_parasitics ""
  set pad_levels {leaf}
  set pad_region_redo_clocks $::env(CLOCK_REGION_REDO_CLOCKS)
  source $::env(FLOW_DIR)/clock_pad.tcl
}
# Slew and load first, then timing, which is kept from removing buffers as in
# the stages before.
keep_clock_network
if {$slew_misses > 0 || $cap_misses > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $before($name) 1]
  }
}

# The wires of every net on a new or resized cell are routed again.
array set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set touched([$net getName]) $net
    }
  }
}
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO $mode: [llength $changed] cells new or resized, [array size touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_${mode}_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$output.odb
finish_round $input $output $mode
