source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# OCV
# The flow SDC carries the derates. Without them this report applies the
# specification's 5%, and 10% on the SRAMs' typical-only views.
set sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set has_derate [regexp {set_timing_derate} [read $sdc]]
close $sdc
if {!$has_derate} {
  puts "Report: no derate in the SDC, applying 5% OCV here"
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]

# SETUP BY KIND OF PATH
# Register paths of each clock, recovery checks and the bounded paths
# (crossings, host ports and resets under set_max_delay) are summed apart.
proc kind_of {path} {
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {/(RESET_B|SET_B)$} $end]} {
    return recovery
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    return bounded
  }
  return [get_name $capture]
}

array unset wns
array unset tns
array unset fails
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1] {
  set kind [kind_of $path]
  set slack [get_property $path slack]
  if {![info exists wns($kind)] || $slack < $wns($kind)} {
    set wns($kind) $slack
  }
}
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path $failing {
  set kind [kind_of $path]
  set tns($kind) [expr {[info exists tns($kind)] ? $tns($kind) + [get_property $path slack] : [get_property $path slack]}]
  incr fails($kind)
}
foreach kind [lsort [array names wns]] {
  set line [format "Placed %-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $kind $wns($kind) \
    [expr {[info exists tns($kind)] ? $tns($kind) : 0.0}] [expr {[info exists fails($kind)] ? $fails($kind) : 0}]]
  puts $line
  puts $report $line
}

# CRITICAL RTL PATHS
# Endpoints within a tenth of the core period of failing are folded by
# register name without bit indices, so each line is one path of the RTL: its
# worst slack, how many endpoints it has in the list, the logic levels and
# buffers of its worst path and the distance that this path spans.
proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}
proc location_of {pin} {
  upvar block block
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getLocation]
}

set critical [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 1.2 -sort_by_slack]
array unset worst
array unset count
array unset detail
foreach path $critical {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[register_of $start] -> [register_of $end]"
  incr count($key)
  if {[info exists worst($key)]} {
    continue
  }
  set worst($key) [get_property $path slack]
  set levels 0
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
      continue
    }
    if {[regexp {__(clk)?(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    } else {
      incr levels
    }
  }
  set distance ""
  set from [location_of $start]
  set to [location_of $end]
  if {$from ne "" && $to ne ""} {
    set distance [format "%.0f" [expr {(abs([lindex $from 0] - [lindex $to 0]) + \
      abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]]
  }
  set detail($key) [list $levels $buffers $distance [kind_of $path]]
}
puts $report "\nRTL paths under 1.2 ns of slack at the slow corner: slack, endpoints, logic levels, buffers, span (um), kind"
foreach key [lsort -command {apply {{a b} {upvar worst worst; expr {$worst($a) < $worst($b) ? -1 : 1}}}} \
    [array names worst]] {
  lassign $detail($key) levels buffers distance kind
  puts $report [format "%8.3f %5d %3d %3d %6s %-9s %s" $worst($key) $count($key) $levels $buffers $distance $kind $key]
}
close $report

# DETAILS
set report $::env(REPORTS_DIR)/place_timing.rpt
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $report

# CONGESTION
# A global route of the placed cells, not kept, shows where the channels fill.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
