source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_regions.tcl

set report [open $clock_report w]

proc tap_credit {pin clock} {
  set arrival [clock_arrival $pin $clock]
  if {$arrival eq ""} {
    return 0.0
  }
  return [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
}

proc enable_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

puts $report "Clock trees at ss_100C_1v60 with 5% OCV, in ns. Nominal is the mean of early and late arrival;"
puts $report "insertion is the latest late arrival, and skew the latest late less the earliest early arrival,"
puts $report "less the derates' difference on the shared path. Cells counts the cells from the regional gate"
puts $report "to the deepest flop, the leaf gate included."
puts $report ""
puts $report [format "%-10s %-10s %6s %5s %8s %8s %9s %6s %8s %8s" region tree sinks cells "nom min" "nom max" insertion skew "en setup" "en hold"]

# REGIONS OF CLK_CORE
foreach tap {chan0 chan1 chan2 chan3 matcher tracker centre} {
  set names {}
  set kinds {}
  if {$tap ne "centre"} {
    lappend names $tap
    lappend kinds gated
  }
  if {$tap ni {matcher tracker}} {
    lappend names ${tap}_aon
    lappend kinds always-on
    if {"${tap}_aon_whole" in [clock_distributions clk_core]} {
      lappend names ${tap}_aon_whole
      lappend kinds whole-gates
    }
  }
  set skew -1e9
  set figure_list {}
  foreach name $names kind $kinds {
    set tops [distribution_tops $name]
    set figures [tree_figures $tops clk_core]
    lappend figure_list $figures
    foreach top $tops {
      set skew [expr {max($skew, [tree_skew $top clk_core])}]
    }
    set cells ""
    if {$kind eq "gated"} {
      set cells [tree_depth [[[$block findInst u_gate_${tap}.u_cell] findITerm GCLK] getNet]]
    }
    puts $report [format "%-10s %-10s %6d %5s %8.3f %8.3f %9.3f %6s %8s %8s" $tap $kind [dict get $figures count] $cells \
      [dict get $figures nominal_min] [dict get $figures nominal_max] [dict get $figures late_max] "" "" ""]
  }

  # The parts of a tap part at its tap, so each pair of them gets the credit
  # of the trunk up to the point where they part: the regional gate's clock
  # pin, or the centre's tap cell.
  if {[llength $figure_list] >= 2} {
    set pin [expr {$tap eq "centre" ? "clk_tap_centre/Y" : "u_gate_${tap}.u_cell/CLK"}]
    set credit [tap_credit $pin clk_core]
    foreach first $figure_list {
      foreach second $figure_list {
        if {$first ne $second} {
          set skew [expr {max($skew, [dict get $first late_max] - [dict get $second early_min] - $credit)}]
        }
      }
    }
  }
  set setup ""
  set hold ""
  if {$tap ne "centre"} {
    set setup [enable_slack u_gate_${tap}.u_cell/GATE max]
    set hold [enable_slack u_gate_${tap}.u_cell/GATE min]
  }
  set all [tree_figures [concat {*}[lmap name $names {distribution_tops $name}]] clk_core]
  puts $report [format "%-10s %-10s %6d %5s %8.3f %8.3f %9.3f %6.3f %8s %8s" $tap region [dict get $all count] "" \
    [dict get $all nominal_min] [dict get $all nominal_max] [dict get $all late_max] $skew $setup $hold]
}

# CLK_CAM TAPS
foreach tap {cam0 cam1 cam2 cam3 camcentre} {
  set tops [distribution_tops $tap]
  set figures [tree_figures $tops clk_cam]
  set skew -1e9
  foreach top $tops {
    set skew [expr {max($skew, [tree_skew $top clk_cam])}]
  }
  puts $report [format "%-10s %-10s %6d %5s %8.3f %8.3f %9.3f %6.3f %8s %8s" $tap always-on [dict get $figures count] "" \
    [dict get $figures nominal_min] [dict get $figures nominal_max] [dict get $figures late_max] $skew "" ""]
}

# WHOLE CLOCKS
puts $report ""
puts $report [format "%-10s %6s %8s %8s %9s %6s %7s" clock sinks "nom min" "nom max" insertion skew spread]
foreach clock {clk_core clk_cam} mux {u_clk_core_mux u_clk_cam_mux} {
  set root [clock_root_net $mux]
  set figures [tree_figures [list $root] $clock]
  puts $report [format "%-10s %6d %8.3f %8.3f %9.3f %6.3f %7.3f" $clock [dict get $figures count] \
    [dict get $figures nominal_min] [dict get $figures nominal_max] [dict get $figures late_max] \
    [tree_skew $root $clock] [expr {[dict get $figures nominal_max] - [dict get $figures nominal_min]}]]
}
close $report

# STA's own view of the pairs that paths join, for comparison.
report_clock_skew -scene slow -digits 3 >> $clock_report
report_clock_latency -scene slow -digits 3 >> $clock_report
set report [open $clock_report]
puts [read $report]
close $report
