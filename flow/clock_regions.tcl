# CLOCK NETWORK QUERIES
# Shared by the padding step and the clock report. A tree top is the net under
# a regional gate or a tap's leaf driver. Its sinks are the register and macro
# clock pins reached through buffers, inverters and clock gates.

proc clock_cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock] || [regexp {__s?e?df[a-z]*_[0-9]+$|__dl[a-z]*_[0-9]+$} $name] && ![regexp {clkp} $name]} {
    return sink
  }
  if {[regexp {__s?dlclkp_[0-9]+$} $name]} {
    return gate
  }
  if {[regexp {__(clk)?(buf|inv|invlp|bufinv|bufbuf|dlybuf4s[0-9]+|dlygate4sd[0-9]+)_[0-9]+$} $name]} {
    return repeater
  }
  return other
}

# The net that a root select drives, from its last NAND.
proc clock_root_net {mux} {
  set block [ord::get_db_block]
  return [[[find_one $block "^${mux}\[./\]u_cell\$"] findITerm Y] getNet]
}

# A distribution's drive cells stand at its tap and share one input net.
proc distribution_drives {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_drive_${name}_\[0-9\]+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 956 "No drive cells for the clock distribution $name."
  }
  return $found
}

# The distributions of a clock that the trunk step built, each always-on tap
# with its part of whole leaf gates where it has one.
proc clock_distributions {clock} {
  if {$clock eq "clk_cam"} {
    return {cam0 cam1 cam2 cam3 camcentre}
  }
  set names {chan0 chan1 chan2 chan3 matcher tracker}
  set block [ord::get_db_block]
  foreach tap {chan0 chan1 chan2 chan3 centre} {
    lappend names ${tap}_aon
    if {[$block findInst clk_drive_${tap}_aon_whole_0] ne "NULL"} {
      lappend names ${tap}_aon_whole
    }
  }
  return $names
}

proc distribution_tops {name} {
  set tops {}
  foreach inst [distribution_drives $name] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tops [$iterm getNet]
      }
    }
  }
  return $tops
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks the tree below a net. Each node is a net; children lists the nets
# driven by the repeaters and gates on it, sinks the clock pins on it.
proc walk_clock_tree {top nodes_var} {
  upvar $nodes_var nodes
  set frontier [list $top]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set children {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [clock_cell_kind [$inst getMaster]]
        if {$kind eq "sink"} {
          lappend sinks $iterm
        } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        } elseif {$kind in {gate repeater}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend children [$output getNet]
              lappend next [$output getNet]
            }
          }
        }
      }
      dict set nodes [$net getName] [dict create net $net children $children sinks $sinks]
    }
    set frontier $next
  }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Early and late arrival of the clock's rising edge at a pin of the slow
# corner, with the SDC's derates. Behind an odd number of inverters the pin
# falls, and that arrival is taken.
proc clock_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin_name]
  set number {(-?[0-9.]+):(-?[0-9.]+)}
  if {[regexp "\\($clock \\^\\) r $number" $text -> early late]} {
    return [list $early $late]
  }
  if {[regexp "\\($clock \\^\\) r ---:--- f $number" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Figures of one tree top, or of several: sink count, nominal, early and late
# arrivals. Nominal is the mean of early and late, since the clock network
# carries the same derate both ways.
proc tree_figures {tops clock} {
  set nodes {}
  foreach top $tops {
    walk_clock_tree $top nodes
  }
  set count 0
  set nominal_min 1e9
  set nominal_max -1e9
  set early_min 1e9
  set late_max -1e9
  set sum 0.0
  dict for {name node} $nodes {
    foreach sink [dict get $node sinks] {
      set arrival [clock_arrival [iterm_name $sink] $clock]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival early late
      set nominal [expr {($early + $late) / 2.0}]
      set nominal_min [expr {min($nominal_min, $nominal)}]
      set nominal_max [expr {max($nominal_max, $nominal)}]
      set early_min [expr {min($early_min, $early)}]
      set late_max [expr {max($late_max, $late)}]
      set sum [expr {$sum + $nominal}]
      incr count
    }
  }
  if {$count == 0} {
    return [dict create count 0]
  }
  return [dict create count $count nominal_min $nominal_min nominal_max $nominal_max \
    nominal_mean [expr {$sum / $count}] early_min $early_min late_max $late_max]
}

# Levels of repeaters and gates between a top and its deepest sink.
proc tree_depth {top} {
  set nodes {}
  walk_clock_tree $top nodes
  set depth 0
  set level [list [$top getName]]
  while {[llength $level] > 0} {
    set next {}
    foreach name $level {
      foreach child [dict get $nodes $name children] {
        lappend next [$child getName]
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level $next
  }
  return $depth
}

# Skew as the specification judges it: the latest late arrival minus the
# earliest early arrival over all sinks, less the derates' difference on the
# path that the two share. Each net is a branching point, and its credit is
# the late minus the early arrival at its driver.
proc tree_skew {root clock} {
  set nodes {}
  walk_clock_tree $root nodes
  set order [dict keys $nodes]
  array set late {}
  array set early {}
  set worst -1e9
  foreach name [lreverse $order] {
    set branches {}
    foreach sink [dict get $nodes $name sinks] {
      set arrival [clock_arrival [iterm_name $sink] $clock]
      if {$arrival ne ""} {
        lappend branches [list [lindex $arrival 1] [lindex $arrival 0]]
      }
    }
    foreach child [dict get $nodes $name children] {
      set child_name [$child getName]
      if {[info exists late($child_name)]} {
        lappend branches [list $late($child_name) $early($child_name)]
      }
    }
    if {[llength $branches] == 0} {
      continue
    }
    set late($name) [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
    set early($name) [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 1}]]
    if {[llength $branches] < 2} {
      continue
    }
    set driver [driver_iterm [dict get $nodes $name net]]
    set credit 0.0
    if {$driver ne ""} {
      set common [clock_arrival [iterm_name $driver] $clock]
      if {$common ne ""} {
        set credit [expr {[lindex $common 1] - [lindex $common 0]}]
      }
    }
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -index 1 $branches]
    if {[lindex $by_late 0] ne [lindex $by_early 0]} {
      set spread [expr {[lindex $by_late 0 0] - [lindex $by_early 0 1]}]
    } else {
      set spread [expr {max([lindex $by_late 0 0] - [lindex $by_early 1 1], \
        [lindex $by_late 1 0] - [lindex $by_early 0 1])}]
    }
    set worst [expr {max($worst, $spread - $credit)}]
  }
  return $worst
}

# Timing repair may resize or rebuild clock buffers, which undoes the
# balance. Every repeater and gate of both trees is kept as it is.
proc keep_clock_network {} {
  set block [ord::get_db_block]
  set kept 0
  foreach mux {u_clk_core_mux u_clk_cam_mux} {
    set nodes {}
    walk_clock_tree [clock_root_net $mux] nodes
    dict for {name node} $nodes {
      set driver [driver_iterm [dict get $node net]]
      if {$driver ne ""} {
        set_dont_touch [get_cells [[$driver getInst] getName]]
        incr kept
      }
    }
  }
  puts "Clock network: $kept cells kept from repair"
}
