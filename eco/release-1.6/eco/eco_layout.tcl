source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
source $::env(FLOW_DIR)/global_route_setup.tcl
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# The nets of a buffer tree carry the same value.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![$output isDoNotTouch] && [lsearch -exact $tree $output] < 0} {
        lappend tree $output
      }
    }
  }
  return $tree
}

# Names of the synthesized netlist reach the database with their brackets escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: no instance $name in the frozen database."
  }
  return $inst
}

# A port's input buffer drives the same value as the port, and keeps the
# port's own net to that buffer and its diode.
proc start_net {start} {
  set block [ord::get_db_block]
  if {[lindex $start 0] eq "pin"} {
    set iterm [[find_inst [lindex $start 1]] findITerm [lindex $start 2]]
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm [lindex $start 1]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} [lindex $start 1]]]
    }
    set net [$bterm getNet]
    set tree [buffer_tree $net]
    if {[llength $tree] > 1} {
      set net [lindex $tree 1]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 951 "ECO: start point $start has no net in the frozen database."
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# BEFORE
set frozen_status [dict create]
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# GATES THE LAYOUT ALREADY HAS
# A cone gate whose inputs all carry start points, or the outputs of gates
# found so, may already stand in the layout: a gate of the same function, of
# any drive strength, on the same nets or on nets of their buffer trees. Its
# output then takes the place of the new gate's, so that the cone grows from
# the layout's own logic, such as the test-mode select of the core reset.
proc cell_family {master_name} {
  regsub {_[0-9]+$} $master_name {} family
  return $family
}
array set ::existing {}
set reused {}
foreach cell [lreverse $eco_cells] {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inputs {}
  set output_pin ""
  set output_ref ""
  set resolved 1
  foreach {pin net_ref} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output_pin $pin
      set output_ref $net_ref
      continue
    }
    if {[llength $net_ref] == 1} {
      if {![info exists ::existing($net_ref)]} {
        set resolved 0
        break
      }
      set net $::existing($net_ref)
    } else {
      set net [start_net $net_ref]
    }
    lappend inputs $pin [buffer_tree $net]
  }
  if {!$resolved || [llength $inputs] == 0} {
    continue
  }
  set found ""
  foreach tree_net [lindex $inputs 1] {
    foreach iterm [$tree_net getITerms] {
      set candidate [$iterm getInst]
      if {[cell_family [[$candidate getMaster] getName]] ne [cell_family $master_name]} {
        continue
      }
      set match 1
      foreach {pin tree} $inputs {
        set candidate_net [[$candidate findITerm $pin] getNet]
        if {$candidate_net eq "NULL" || [lsearch -exact $tree $candidate_net] < 0} {
          set match 0
          break
        }
      }
      set output [[$candidate findITerm $output_pin] getNet]
      if {$match && $output ne "NULL"} {
        set found $output
        set found_inst $candidate
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found ne ""} {
    set ::existing($output_ref) $found
    lappend reused $name
    puts "ECO: $name ($master_name) is [$found_inst getName] of the layout"
  }
}

# NEW CELLS
# The other cone gates are built under new names, and their start points
# join the nets that already carry those signals.
proc cone_net {net_ref} {
  if {[llength $net_ref] > 1} {
    return [start_net $net_ref]
  }
  if {[info exists ::existing($net_ref)]} {
    return $::existing($net_ref)
  }
  if {![info exists ::new_nets($net_ref)]} {
    set ::new_nets($net_ref) [odb::dbNet_create [ord::get_db_block] $net_ref]
  }
  return $::new_nets($net_ref)
}
array set ::new_nets {}
array set ::touched {}
set ::new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[lsearch -exact $reused $name] >= 0} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend ::new_insts $inst
  foreach {pin net_ref} $pins {
    set net [cone_net $net_ref]
    [$inst findITerm $pin] connect $net
    set ::touched([$net getName]) 1
  }
}
puts "ECO: [llength $reused] cone gates found in the layout, [llength $::new_insts] built"

# END POINTS
set lost_loads {}
foreach target $eco_targets {
  lassign $target inst_name pin net_ref
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]

  # The clock gates are kept from repair, which also stops odb from
  # reconnecting their enables.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  set net [cone_net $net_ref]
  $iterm connect $net
  $inst setDoNotTouch $kept
  set ::touched([$net getName]) 1

  # The clock tree splits a large leaf gate into copies (NAME_leafN), which
  # share its enable and take the new one with it.
  if {$old_net ne "NULL"} {
    foreach copy_iterm [$old_net getITerms] {
      set copy [$copy_iterm getInst]
      if {[string match "[$inst getName]_leaf*" [$copy getName]] && [[$copy_iterm getMTerm] getName] eq $pin} {
        set copy_kept [$copy isDoNotTouch]
        $copy setDoNotTouch 0
        $copy_iterm disconnect
        $copy_iterm connect $net
        $copy setDoNotTouch $copy_kept
        puts "ECO: [$copy getName]/$pin follows [$inst getName]"
      }
    }
  }
  if {$old_net ne "NULL"} {
    set ::touched([$old_net getName]) 1
    lappend lost_loads [$old_net getName]
  }
}

# DEAD GATES
# A logic cell whose outputs no longer reach a load is removed, and so are
# the cells that only it read, cone by cone back to the registers.
set removed {}
while {[llength $lost_loads] > 0} {
  set net [$block findNet [lindex $lost_loads 0]]
  set lost_loads [lrange $lost_loads 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0 || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isFixed]} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {__(s?df|sdlclkp|dlx|dlr|conb)} $master_name]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $input_net
    }
  }
  lappend removed [list [$driver getName] $master_name]
  odb::dbInst_destroy $driver
  foreach input_net $inputs {
    set ::touched([$input_net getName]) 1
    lappend lost_loads [$input_net getName]
  }
  unset -nocomplain ::touched([$net getName])
  odb::dbNet_destroy $net
}

# PLACEMENT
# Each new cell starts at the centre of the pins that it drives, from the
# changed registers backwards through the cone, so that each gate sits by its
# loads. The legalizer then moves only the new cells, with every other cell
# locked.
proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal] || [$load_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$load_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach inst $::new_insts {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::new_insts {
    set centre [load_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 952 "ECO: [$inst getName] reaches no placed load."
  }
}
proc lock_frozen_cells {frozen_status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen_status [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_frozen_cells {frozen_status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $frozen_status $name]
    }
  }
}
proc legalize_new_cells {frozen_status} {
  lock_frozen_cells $frozen_status
  detailed_placement
  unlock_frozen_cells $frozen_status
}
legalize_new_cells $frozen_status

# NEAREST COPY OF EACH START POINT
# A start point often drives a tree of buffers. Each new input is moved to
# the net of that tree nearest to its cell, so that no far load hangs on the
# root of a tree, such as the core reset synchronizer's output.
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  }
  return inf
}
set moved_inputs 0
foreach inst $::new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match "${prefix}*" [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [driver_distance $net $x $y]
    foreach candidate [buffer_tree $net] {
      set distance [driver_distance $candidate $x $y]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      set ::touched([$best getName]) 1
      incr moved_inputs
    }
  }
}
puts "ECO: $moved_inputs inputs moved to a nearer net of their start point's buffer tree"

# REPAIR
# The cones were sized by synthesis without their wires. Slew and load are
# repaired first on the placement's estimates, with a margin for detours, and
# again on the global routes. Frozen cells are kept from the repair, which
# buffers their nets instead, and the repair's own cells are placed like the
# new ones.
set ::repair_insts {}
proc touch_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set ::touched([$net getName]) 1
    }
  }
}
proc repair_new_nets {margin frozen_status} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
      dict set kept [$inst getName] [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    }
  }
  lock_frozen_cells $frozen_status
  repair_design -slew_margin $margin -cap_margin $margin
  unlock_frozen_cells $frozen_status
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} {
      $inst setDoNotTouch [dict get $kept [$inst getName]]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]] && [lsearch -exact $::new_insts $inst] < 0 &&
        [lsearch -exact $::repair_insts $inst] < 0} {
      lappend ::repair_insts $inst
      incr added
    }
  }
  foreach inst [concat $::new_insts $::repair_insts] {
    touch_cell_nets $inst
  }
  legalize_new_cells $frozen_status
  return $added
}
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [array names ::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

estimate_parasitics -placement
set added [repair_new_nets $::env(ECO_REPAIR_MARGIN) $frozen_status]
puts "ECO: repair on the placement added $added cells"
check_placement -verbose

# ROUTING
# Every net that gained or lost a pin is routed again.
destroy_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set added [repair_new_nets $::env(ECO_SLEW_MARGIN) $frozen_status]
puts "ECO: repair on the global routes added $added cells"
check_placement -verbose
set rerouted [destroy_touched_wires]
global_route -end_incremental
puts "ECO: [llength $::new_insts] cells of the cones and [llength $::repair_insts] repair cells added,\
  [llength $removed] cells removed, $rerouted nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RECORD
set record [open $::env(RESULTS_DIR)/eco_changes.tsv w]
foreach inst $::new_insts {
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach inst $::repair_insts {
  puts $record "repair\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $record "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach name [lsort [array names ::touched]] {
  puts $record "rerouted\t$name"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_frozen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
