# The tree builder balances each tree on its own, not one region against
# another, so this step pads every tree top up to the latest one of its clock.
# The delay cells go in right ahead of the top's driver, so each one drives a
# single clock pin, and a cell is kept only if it does not overshoot.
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

set block [ord::get_db_block]
set tolerance $::env(CLOCK_PAD_TOLERANCE)
set leaf_tolerance $::env(CLOCK_LEAF_PAD_TOLERANCE)
set pad_cells $::env(CLOCK_PAD_CELLS)

proc tree_middle {net clock} {
  set figures [tree_figures [list $net] $clock]
  return [expr {([dict get $figures nominal_min] + [dict get $figures nominal_max]) / 2.0}]
}

proc insert_pad {driver cell name} {
  set box [[$driver getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set input [[$driver getInst] findITerm A]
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
  set feed_name [[[[$driver getInst] findITerm A] getNet] getName]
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

set pad_tops(clk_core) {}
foreach tap {chan0 chan1 chan2 chan3 matcher tracker} {
  lappend pad_tops(clk_core) [$block findNet clk_region_$tap]
}
foreach tap {chan0 chan1 chan2 chan3 centre} {
  lappend pad_tops(clk_core) [$block findNet clk_leaf_$tap]
}
set pad_tops(clk_cam) {}
foreach tap {cam0 cam1 cam2 cam3 camcentre} {
  lappend pad_tops(clk_cam) [$block findNet clk_leaf_$tap]
}

if {$pad_parasitics ne ""} {
  estimate_parasitics $pad_parasitics
}
foreach clock {clk_core clk_cam} {
  set target -1e9
  foreach top $pad_tops($clock) {
    set middle([$top getName]) [tree_middle $top $clock]
    set target [expr {max($target, $middle([$top getName]))}]
  }
  puts [format "Clock padding: %s target %.3f ns (nominal middle of the latest tree)" $clock $target]

  if {"region" in $pad_levels} {
    foreach top $pad_tops($clock) {
      pad_net $top $clock $target $middle([$top getName]) $pad_cells $tolerance $pad_parasitics 0
    }
  }

  # Within a tree the builder leaves its branches up to 0.25 ns apart. Each
  # net that drives sinks and lies early by more than the leaf tolerance is
  # padded towards the same target.
  if {"leaf" ni $pad_levels} {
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
  if {"region" ni $pad_levels} {
    set target -1e9
    foreach net $leaf_nets {
      set target [expr {max($target, [tree_middle $net $clock])}]
    }
    puts [format "Clock padding: %s leaf target %.3f ns (nominal middle of the latest leaf net)" $clock $target]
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
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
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
