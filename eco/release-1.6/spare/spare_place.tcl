source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

# CLUSTERS
# Every input of a cluster's gates hangs on the low output of its tie cell.
set spares {}
set tie_nets {}
foreach cluster $spare_clusters {
  lassign $cluster cluster_name region x y
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${cluster_name}_tie0]
  set tie_net [odb::dbNet_create $block ${cluster_name}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  lappend tie_nets $tie_net
  set cluster_cells [list $tie]
  foreach type $spare_types {
    lassign $type kind master_name count
    if {$kind eq "tie"} {
      continue
    }
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${cluster_name}_${kind}$index]
      foreach iterm [$inst getITerms] {
        if {$kind ne "diode" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cluster_cells $inst
    }
  }
  lappend spares {*}$cluster_cells
}
puts "SPARE: [llength $spares] cells in [llength $spare_clusters] clusters"

# ROUTING ROOM
# Only the tie nets are routed, with every other wire held, so no wire can
# make way for a spare's pins. Each spare therefore goes on the nearest free
# sites that no signal wire on met1 crosses between the rails, searched row
# by row from its cluster's centre, and not beside another spare's tie cell.
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict set rows $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]

array set blocked {}
proc block_span {y1 y2 x1 x2} {
  set first [expr {($y1 - $::row_base) / $::row_height}]
  set last [expr {($y2 - 1 - $::row_base) / $::row_height}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    lappend ::blocked($index) [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set rail_keep 380
set wire_keep 140
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    set first [expr {([$shape yMin] - $wire_keep - $row_base) / $row_height}]
    set last [expr {([$shape yMax] + $wire_keep - $row_base) / $row_height}]
    for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
      set inner_low [expr {$row_base + $index * $row_height + $rail_keep}]
      set inner_high [expr {$row_base + ($index + 1) * $row_height - $rail_keep}]
      if {[$shape yMax] > $inner_low && [$shape yMin] < $inner_high} {
        lappend blocked($index) [list [expr {[$shape xMin] - $wire_keep}] [expr {[$shape xMax] + $wire_keep}]]
      }
    }
  }
}

# The spares and their tie nets keep off the clock trunks, whose spacing
# holds the insertion delay of clk_cam to its limit.
set trunk_keep [expr {int($::env(SPARE_TRUNK_KEEP) * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || $wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    block_span [expr {[$shape yMin] - $trunk_keep}] [expr {[$shape yMax] + $trunk_keep}] \
      [expr {[$shape xMin] - $trunk_keep}] [expr {[$shape xMax] + $trunk_keep}]
  }
}

# The free gaps of a row, rebuilt after each spare placed in it.
proc row_gaps {index} {
  set row_y [expr {$::row_base + $index * $::row_height}]
  lassign [dict get $::rows $row_y] row_x0 row_x1
  set gaps {}
  set free_from $row_x0
  foreach span [lsort -integer -index 0 [lindex [array get ::blocked $index] 1]] {
    lassign $span x1 x2
    if {$x1 > $free_from} {
      lappend gaps [list $free_from [expr {min($x1, $row_x1)}]]
    }
    set free_from [expr {max($free_from, $x2)}]
  }
  if {$free_from < $row_x1} {
    lappend gaps [list $free_from $row_x1]
  }
  return $gaps
}
array set gaps {}
proc gaps_of {index} {
  if {![info exists ::gaps($index)]} {
    set ::gaps($index) [row_gaps $index]
  }
  return $::gaps($index)
}

# The site nearest to x where a cell of the given width fits, with its cost.
proc best_in_row {index x width} {
  set row_y [expr {$::row_base + $index * $::row_height}]
  lassign [dict get $::rows $row_y] row_x0
  set best {}
  foreach gap [gaps_of $index] {
    lassign $gap gap_x1 gap_x2
    if {$best ne "" && $gap_x1 - $x > [lindex $best 1]} {
      break
    }
    set low [expr {$row_x0 + (($gap_x1 - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
    set high [expr {$row_x0 + (($gap_x2 - $width - $row_x0) / $::site_width) * $::site_width}]
    if {$high < $low} {
      continue
    }
    set site_x [expr {min(max($row_x0 + (($x - $row_x0) / $::site_width) * $::site_width, $low), $high)}]
    set cost [expr {abs($site_x - $x)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $site_x $cost]
    }
  }
  return $best
}

set row_count [dict size $rows]
set search_rows 40
foreach cluster $spare_clusters {
  lassign $cluster cluster_name region centre_x centre_y
  set centre_row [expr {($centre_y - $row_base) / $row_height}]
  foreach inst $spares {
    if {![string match "${cluster_name}_*" [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set padding [expr {[string match "*__conb_1" [[$inst getMaster] getName]] ? $site_width : 0}]
    set best {}
    for {set offset 0} {$offset <= $search_rows} {incr offset} {
      foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
        if {$index < 0 || $index >= $row_count} {
          continue
        }
        set found [best_in_row $index [expr {$centre_x - $padding}] [expr {$width + 2 * $padding}]]
        if {$found eq ""} {
          continue
        }
        set cost [expr {[lindex $found 1] + $offset * $row_height}]
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best [list $index [expr {[lindex $found 0] + $padding}] $cost]
        }
      }
      if {$best ne "" && [lindex $best 2] < ($offset + 1) * $row_height} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 960 "SPARE: no free place for [$inst getName] within $search_rows rows."
    }
    lassign $best index site_x
    set row_y [expr {$row_base + $index * $row_height}]
    $inst setOrient [lindex [dict get $rows $row_y] 2]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus LOCKED
    lappend blocked($index) [list [expr {$site_x - $padding}] [expr {$site_x + $width + $padding}]]
    unset -nocomplain gaps($index)
  }
}
check_placement -verbose

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# RECORD
set record [open $::env(RESULTS_DIR)/spare_cells.tsv w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
close $record
set nets [open $::env(RESULTS_DIR)/spare_nets.txt w]
foreach net $tie_nets {
  puts $nets [$net getName]
}
close $nets

write_def $::env(RESULTS_DIR)/6_0_placed.def
