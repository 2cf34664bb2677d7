# Each distribution is padded up to the latest one of its clock, with delay
# cells ahead of its drives, and then each early leaf net within it. A cell is
# kept only if it does not overshoot. The padding of a gated region stands
# below its regional gate, so it stops with the region.
source $::env(FLOW_DIR)/clock_regions.tcl

# At the tree the parasitics are the placement's estimates. After global
# routing the same step runs again on the routes' estimates. On the routed
# database the extracted ones stay loaded and no estimate is made, and only
# the leaf nets are padded, up to the latest of them.
if {![info exists pad_parasitics]} {
  set pad_parasitics -placement
}
if {![info exists pad_levels]} {
  set pad_levels {region leaf}
}
if {![info exists pad_leaf_clocks]} {
  set pad_leaf_clocks {clk_core clk_cam}
}
if {![info exists pad_region_redo_clocks]} {
  set pad_region_redo_clocks {}
}

set block [ord::get_db_block]
set tolerance $::env(CLOCK_PAD_TOLERANCE)
set leaf_tolerance $::env(CLOCK_LEAF_PAD_TOLERANCE)
set pad_cells $::env(CLOCK_PAD_CELLS)

proc tree_middle {net clock} {
  set figures [tree_figures [list $net] $clock]
  return [expr {([dict get $figures nominal_min] + [dict get $figures nominal_max]) / 2.0}]
}

# The clock input of a repeater or a leaf gate. A pad ahead of a leaf gate
# stands below its regional gate too.
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc insert_pad {driver cell name} {
  set box [[$driver getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set input [clock_input [$driver getInst]]
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $input]] -location $location \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# Worst slew at the clock pins right on a net.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

# Cells are tried from the largest delay seen so far down to the smallest,
# and a cell not tried yet keeps its place in the list.
proc pad_order {cells} {
  global pad_delay
  set known {}
  set unknown {}
  foreach cell $cells {
    if {[info exists pad_delay($cell)]} {
      lappend known [list $cell $pad_delay($cell)]
    } else {
      lappend unknown $cell
    }
  }
  return [concat $unknown [lmap item [lsort -real -decreasing -index 1 $known] {lindex $item 0}]]
}

# Pads one net up to the target and returns the number of cells it took.
proc pad_net {net clock target middle pad_cells tolerance parasitics resize {quiet ""}} {
  set name [$net getName]
  set driver [driver_iterm $net]
  set driver_name [[$driver getInst] getName]
  set feed_name [[[clock_input [$driver getInst]] getNet] getName]
  unset_dont_touch [get_cells $driver_name]
  unset_dont_touch [get_nets $feed_name]
  set before $middle
  set added {}
  global pad_delay
  while {$target - $middle > $tolerance} {
    set kept 0
    foreach cell [pad_order $pad_cells] {
      if {[info exists pad_delay($cell)] && $pad_delay($cell) > $target + $tolerance - $middle + 0.05} {
        continue
      }
      set inst [insert_pad $driver $cell clk_pad_${name}]
      if {$parasitics ne ""} {
        estimate_parasitics $parasitics
      }
      set trial [tree_middle $net $clock]
      set pad_delay($cell) [expr {$trial - $middle}]
      if {$trial <= $target + $tolerance} {
        set middle $trial
        lappend added $cell
        set kept 1
        break
      }
      if {[llength [get_cells -quiet $inst]] != 1} {
        utl::error FLW 960 "Padding cell $inst went missing."
      }
      remove_buffers [get_cells $inst]
    }
    if {!$kept} {
      break
    }
  }

  # Less than the smallest pad cell to go: a weaker size of a leaf driver
  # gives the finer step, as long as it stays within the tolerance. A tree
  # top keeps its strong driver.
  if {$resize && $target - $middle > $tolerance && [regexp {^(.*_)([0-9]+)$} [[[$driver getInst] getMaster] getName] -> family size]} {
    set original "$family$size"
    set best $original
    set best_middle $middle
    foreach smaller [lsort -integer -decreasing [lmap master [get_lib_cells -quiet */${family}*] {
        regexp -inline {[0-9]+$} [get_name $master]}]] {
      if {$smaller >= $size || [llength [get_lib_cells -quiet */$family$smaller]] == 0} {
        continue
      }
      replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$family$smaller] 0]
      if {$parasitics ne ""} {
        estimate_parasitics $parasitics
      }
      set trial [tree_middle $net $clock]
      if {$trial <= $target + $tolerance && $trial > $best_middle && [sink_slew $net] <= $::env(CLOCK_SINK_SLEW)} {
        set best $family$smaller
        set best_middle $trial
      }
    }
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      set middle $best_middle
      lappend added "$original>$best"
    }
  }
  if {[string match clk_* $driver_name]} {
    set_dont_touch [get_cells $driver_name]
  }
  if {[string match clk_trunk_* $feed_name]} {
    set_dont_touch [get_nets $feed_name]
  }
  foreach inst [get_cells -quiet clk_pad_${name}*] {
    set_dont_touch $inst
  }
  if {$quiet eq ""} {
    puts [format "Clock padding: %-22s %.3f -> %.3f ns, %s" $name $before $middle \
      [expr {[llength $added] > 0 ? [join $added " "] : "none"}]]
  }
  return [llength $added]
}

# Pads a distribution ahead of its drive cells, which stand together at the
# tap and share one input net, up to the target. Each pad cell takes all the
# drives as its load.
# A cell is kept while the distribution stays within over of the target, by
# default the tolerance.
proc pad_group {name clock target pad_cells tolerance parasitics {over ""}} {
  if {$over eq ""} {
    set over $tolerance
  }
  global pad_delay
  set drives [distribution_drives $name]
  set tops [distribution_tops $name]
  set pins [lmap inst $drives {iterm_name [$inst findITerm A]}]
  set box [[lindex $drives 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set feed [[[lindex $drives 0] findITerm A] getNet]
  unset_dont_touch [get_nets [$feed getName]]
  foreach inst $drives {
    unset_dont_touch [get_cells [$inst getName]]
  }
  set middle [tree_middle_of $tops $clock]
  set before $middle
  set added {}
  set count 0
  while {$target - $middle > $tolerance} {
    set kept 0
    foreach cell [pad_order $pad_cells] {
      if {[info exists pad_delay($cell)] && $pad_delay($cell) > $target + $over - $middle + 0.05} {
        continue
      }
      set pad_name clk_pad_${name}_$count
      incr count
      set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
        -buffer_name $pad_name -net_name ${pad_name}_net]
      if {$parasitics ne ""} {
        estimate_parasitics $parasitics
      }
      set trial [tree_middle_of $tops $clock]
      set pad_delay($cell) [expr {$trial - $middle}]
      if {$trial <= $target + $over} {
        set middle $trial
        lappend added $cell
        set_dont_touch $inst
        set kept 1
        break
      }
      remove_buffers [get_cells $inst]
    }
    if {!$kept} {
      break
    }
  }
  foreach net [get_nets -quiet clk_pad_${name}_*_net] {
    set_dont_touch $net
  }
  foreach inst $drives {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts [format "Clock padding: %-14s %.3f -> %.3f ns, %s" $name $before $middle \
    [expr {[llength $added] > 0 ? [join $added " "] : "none"}]]
}

proc tree_middle_of {tops clock} {
  set figures [tree_figures $tops $clock]
  return [expr {([dict get $figures nominal_min] + [dict get $figures nominal_max]) / 2.0}]
}

# The region pads of an earlier round: the chain of pad cells between a
# distribution's drives and its tap or gate.
proc region_pads {name} {
  set found {}
  set net [[[lindex [distribution_drives $name] 0] findITerm A] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match clk_pad_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend found $inst
    set net [[clock_input $inst] getNet]
  }
  return $found
}

# A padded distribution stands where its pads put it on the estimates of
# their round, and a later round's estimates move it by the pads' own wires
# and loads. At global routing the camera clock's reset synchronizers,
# padded by 0.94 ns at the tree, and the centre's whole gates, padded by
# 0.70 ns, came out latest and lifted every other region to them (run 026).
# So a round that pads the regions again first takes the earlier round's
# region pads out, and the target is the latest unpadded distribution.
proc remove_region_pads {name} {
  set pads [region_pads $name]
  set block [ord::get_db_block]
  # From the drives upwards: each pad's loads go to its input net, and the
  # pad and its output net go. remove_buffers refuses these cells (RSZ-0097)
  # and strips every buffer of the design when given none.
  foreach inst $pads {
    set input_net [[clock_input $inst] getNet]
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  return [llength $pads]
}

set distributions(clk_core) [clock_distributions clk_core]
set distributions(clk_cam) [clock_distributions clk_cam]

if {[info exists pad_redo_regions] && $pad_redo_regions} {
  foreach clock {clk_core clk_cam} {
    set removed 0
    foreach name $distributions($clock) {
      incr removed [remove_region_pads $name]
    }
    puts "Clock padding: $clock, $removed region pads of the earlier round taken out"
  }
}

if {$pad_parasitics ne ""} {
  estimate_parasitics $pad_parasitics
}
foreach clock {clk_core clk_cam} {
  set target -1e9
  set pad_tops($clock) {}
  foreach name $distributions($clock) {
    set target [expr {max($target, [tree_middle_of [distribution_tops $name] $clock])}]
    set pad_tops($clock) [concat $pad_tops($clock) [distribution_tops $name]]
  }
  puts [format "Clock padding: %s target %.3f ns (nominal middle of the latest distribution)" $clock $target]

  # On the routes' estimates a region pad may not pass the target at all
  # (pad_region_over). Padded up to 0.04 ns above it, the padded regions'
  # mean arrivals ended 0.06 to 0.09 ns above the unpadded leaves of the far
  # channels once routed and extracted, and the routed leaf target followed
  # them up (run 027).
  if {"region" in $pad_levels} {
    set region_over [expr {[info exists pad_region_over] ? $pad_region_over : $tolerance}]
    foreach name $distributions($clock) {
      pad_group $name $clock $target $pad_cells $tolerance $pad_parasitics $region_over
    }
  }

  # Region pads are chosen on the routes' estimates, which leave out their
  # own new wires. Once extracted, the camera clock's reset synchronizers
  # stood 0.20 ns above the unpadded write sides and set the routed leaf
  # target for every write side (run 035). On the routed database the
  # region pads of such a distribution are chosen again, up to the latest
  # unpadded one.
  if {"region" ni $pad_levels && $clock in $pad_region_redo_clocks} {
    set unpadded -1e9
    foreach name $distributions($clock) {
      if {[llength [region_pads $name]] == 0} {
        set unpadded [expr {max($unpadded, [tree_middle_of [distribution_tops $name] $clock])}]
      }
    }
    foreach name $distributions($clock) {
      if {[llength [region_pads $name]] > 0 &&
          [tree_middle_of [distribution_tops $name] $clock] > $unpadded + $tolerance} {
        remove_region_pads $name
        pad_group $name $clock $unpadded $pad_cells $tolerance $pad_parasitics 0
      }
    }
  }

  # Within a distribution the leaves differ by their loads and wires. Each
  # net that drives sinks and lies early by more than the leaf tolerance is
  # padded towards the same target.
  if {"leaf" ni $pad_levels || $clock ni $pad_leaf_clocks} {
    continue
  }
  set leaf_count 0
  set leaf_cells 0
  set leaf_nets {}
  foreach top $pad_tops($clock) {
    set nodes {}
    walk_clock_tree $top nodes
    dict for {name node} $nodes {
      if {[llength [dict get $node sinks]] > 0} {
        lappend leaf_nets [dict get $node net]
      }
    }
  }
  # On the routed database the leaves are padded up to the mean arrival of
  # the latest distribution. The latest leaf nets stay above it: padding the
  # whole clock up to its single latest leaf would only add insertion delay.
  if {"region" ni $pad_levels} {
    set target -1e9
    foreach name $distributions($clock) {
      set target [expr {max($target, [dict get [tree_figures [distribution_tops $name] $clock] nominal_mean])}]
    }
    puts [format "Clock padding: %s leaf target %.3f ns (nominal mean of the latest distribution)" $clock $target]
  }
  # A padded net loads its parent less than the driver that it feeds, so its
  # siblings move too. A few passes settle them.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pass_count $leaf_count
    foreach top $pad_tops($clock) {
      set nodes {}
      walk_clock_tree $top nodes
      dict for {name node} $nodes {
        if {[llength [dict get $node sinks]] == 0} {
          continue
        }
        set net [dict get $node net]
        set driver [driver_iterm $net]
        if {$driver eq "" || [clock_input [$driver getInst]] eq "NULL"} {
          continue
        }
        set early [tree_middle $net $clock]
        if {$target - $early <= $leaf_tolerance} {
          continue
        }
        set added [pad_net $net $clock $target $early $pad_cells $leaf_tolerance $pad_parasitics 1 quiet]
        if {$added > 0} {
          incr leaf_count
          incr leaf_cells $added
        }
      }
    }
    if {$leaf_count == $pass_count} {
      break
    }
  }
  puts [format "Clock padding: %s, %d leaf pads with %d cells or resizes, %d passes" $clock $leaf_count $leaf_cells [expr {min($pass, 3)}]]
}
