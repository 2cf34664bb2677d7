source $::env(FLOW_DIR)/geometry.tcl

# The hook runs inside a procedure, and the procedures below share these.
global row_base row_height row_count row_x0 site_step segments blocked
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
set row_x0 1000000000000
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  dict set row_orient $origin_y [$row getOrient]
  set row_x0 [expr {min($row_x0, $origin_x)}]
}
set row_base [lindex [lsort -integer [dict keys $row_orient]] 0]
set row_count [dict size $row_orient]

# TRUNK RUNS
# The trunks are built with the tree, on rows that the floorplan already
# fixes: clk_core along the row of its root select with its taps one row
# above, the scan clock two rows below it, and clk_cam one row above the
# south macros' keep-out, fed from its root select at the south centre.
# The runs are taken across the whole core, which is wider than they are.
proc row_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [row_of [find_one $block {^u_clk_core_mux[./]u_cell$}]] root_x core_y
lassign [row_of [find_one $block {^u_clk_cam_mux[./]u_cell$}]] cam_x cam_y
set cam_trunk_y [expr {round(($south_top + $keepout) * $dbu) + $row_height}]
set x0 [expr {round($core_llx * $dbu)}]
set x1 [expr {round($core_urx * $dbu)}]
set trunk_file $::env(RESULTS_DIR)/spare_trunks.txt
set trunks [open $trunk_file w]
foreach y [list $core_y [expr {$core_y + $row_height}] [expr {$core_y - 2 * $row_height}] \
    $cam_trunk_y [expr {$cam_trunk_y + $row_height}]] {
  puts $trunks "met3 $x0 $y $x1 $y"
}
puts $trunks "met3 $cam_x $cam_y $cam_x $cam_trunk_y"
close $trunks

# PLAN
# The clusters follow the logic density of the globally placed cells.
set plan_def $::env(RESULTS_DIR)/3_4_spare_plan.def
write_def $plan_def
set plan_tcl $::env(RESULTS_DIR)/spare_plan.tcl
exec python3 $::env(FLOW_DIR)/../scripts/spare_plan.py --def $plan_def --trunks $trunk_file \
  --keep $::env(SPARE_CLUSTER_KEEP) --clusters $::env(SPARE_CLUSTERS) --tcl $plan_tcl \
  --summary $::env(REPORTS_DIR)/spare_plan.tsv >@ stdout
file delete $plan_def
source $plan_tcl

# FREE SITES
# The spares go on sites that no macro, with its keep-out, no fixed cell and
# no hard blockage takes, and on no row within reach of a trunk run. Other
# cells are still where global placement left them, and detailed placement
# moves them aside.
set keepout_dbu [expr {round($keepout * $dbu)}]
set trunk_keep [expr {round(($::env(SPARE_TRUNK_KEEP) + 1) * $dbu) + $row_height}]
array set segments {}
array set blocked {}
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  set index [expr {($origin_y - $row_base) / $row_height}]
  lappend segments($index) [list $origin_x [expr {$origin_x + [$row getSiteCount] * $site_step}]]
}
proc block_span {y1 y2 x1 x2} {
  set first [expr {max(0, int(floor(double($y1 - $::row_base) / $::row_height)))}]
  set last [expr {min($::row_count - 1, int(ceil(double($y2 - $::row_base) / $::row_height)) - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend ::blocked($index) [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $keepout_dbu : 0}]
  block_span [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}] [expr {[$box xMin] - $grow}] \
    [expr {[$box xMax] + $grow}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
set list [open $trunk_file]
while {[gets $list line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  block_span [expr {min($y1, $y2) - $trunk_keep}] [expr {max($y1, $y2) + $trunk_keep}] \
    [expr {min($x1, $x2) - $trunk_keep}] [expr {max($x1, $x2) + $trunk_keep}]
}
close $list

# The free gaps of a row, renewed after each spare placed in it.
proc row_gaps {index} {
  set gaps {}
  foreach segment [lindex [array get ::segments $index] 1] {
    lassign $segment free_from row_end
    foreach span [lsort -integer -index 0 [lindex [array get ::blocked $index] 1]] {
      lassign $span x1 x2
      if {$x2 <= $free_from || $x1 >= $row_end} {
        continue
      }
      if {$x1 > $free_from} {
        lappend gaps [list $free_from $x1]
      }
      set free_from [expr {max($free_from, $x2)}]
    }
    if {$free_from < $row_end} {
      lappend gaps [list $free_from $row_end]
    }
  }
  return $gaps
}

# The site nearest to x where a cell of the given width fits, and its distance.
proc best_in_row {index x width} {
  set best {}
  foreach gap [row_gaps $index] {
    lassign $gap gap_x1 gap_x2
    set low [expr {$::row_x0 + (($gap_x1 - $::row_x0 + $::site_step - 1) / $::site_step) * $::site_step}]
    set high [expr {$::row_x0 + (($gap_x2 - $width - $::row_x0) / $::site_step) * $::site_step}]
    if {$high < $low} {
      continue
    }
    set site_x [expr {min(max($::row_x0 + (($x - $::row_x0) / $::site_step) * $::site_step, $low), $high)}]
    if {$best eq "" || abs($site_x - $x) < [lindex $best 1]} {
      set best [list $site_x [expr {abs($site_x - $x)}]]
    }
  }
  return $best
}

# CLUSTERS
# Every input of a cluster's gates hangs on the low output of its tie cell,
# and the diodes stay unconnected until a fix needs them. Each cell takes
# the nearest free site to its cluster's centre, with one site kept free on
# either side, as the padding asks.
set search_rows 40
set spare_count 0
foreach cluster $spare_clusters {
  lassign $cluster cluster_name region centre_x centre_y
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${cluster_name}_tie0]
  set tie_net [odb::dbNet_create $block ${cluster_name}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  set cells [list $tie]
  foreach type $spare_types {
    lassign $type kind master_name count
    if {$kind eq "tie"} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster_name}_${kind}$index]
      if {$kind ne "diode"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      lappend cells $inst
    }
  }

  set centre_row [expr {($centre_y - $row_base) / $row_height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set padding $site_step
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
      utl::error FLW 966 "No free site for [$inst getName] within $search_rows rows."
    }
    lassign $best index site_x
    set y [expr {$row_base + $index * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $site_x $y
    $inst setPlacementStatus PLACED
    lappend blocked($index) [list [expr {$site_x - $padding}] [expr {$site_x + $width + $padding}]]
    incr spare_count
  }
}
global_connect
puts "Spare cells: $spare_count in [llength $spare_clusters] clusters"
source $::env(FLOW_DIR)/region_members.tcl
source $::env(FLOW_DIR)/conb_padding.tcl
