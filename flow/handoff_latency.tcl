foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The helper that the mode's SDC sources measures the propagated tree only
# once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# BUDGETED PORTS
# A port counts when its worst path is held by a clock's budget, not by a
# set_max_delay bound. Both ends of such a path are on the same clock.
set budgeted {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  if {![$end is_path_delay]} {
    dict set budgeted $port [get_name [$end target_clk]]
  }
}

# PORT REGISTERS
# The SRAMs are left out, as the helper leaves them out of its mean.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    set clock_pin([get_full_name $cell]) $pin
  }
}
set registers {}
dict for {port clock} $budgeted {
  if {[get_property $port direction] eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only] {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[info exists clock_pin($cell)]} {
        dict set registers $clock $clock_pin($cell) 1
      }
    }
  } else {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {![$start is_top_level_port]} {
        dict set registers $clock $start 1
      }
    }
  }
}

# ARRIVALS
# Each register's arrival is midway between its early and late rising edge,
# as the helper takes it. The budgets themselves count from the early and
# late arrival at the helper's reference register, the one nearest the mean.
proc rising_arrival {clock pin} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set file [open $::env(HANDOFF_LATENCY) w]
puts $file "# clock mean_ns early_ns late_ns port_mean_ns port_min_ns port_max_ns port_registers"
foreach clock [lsort [dict keys $registers]] {
  set reference [lindex [at_mean_arrival $clock] end]
  set reference_edges [rising_arrival $clock $reference]
  if {[llength $reference_edges] != 2} {
    error "the reference register of $clock shows no rising edge"
  }

  set arrivals {}
  foreach pin [dict keys [dict get $registers $clock]] {
    set edges [rising_arrival $clock $pin]
    if {[llength $edges] == 2} {
      lappend arrivals [expr {([lindex $edges 0] + [lindex $edges 1]) / 2}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register on the ports of $clock shows its rising edge"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%s %.3f %.3f %.3f %.3f %.3f %.3f %d" $clock [mean_clock_arrival $clock] \
    {*}$reference_edges $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $file
