set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# MACRO QUERY
# Line stores and ray tables are found by master and by the channel in their
# instance path, and the tracker's store by master and u_tracker.
set line_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
array unset line_store
array unset ray_table
set tracker_store ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $line_master && [regexp {^u_chan([0-3])[./]} $name -> channel]} {
    set line_store($channel) $inst
  } elseif {$master eq $table_master && [regexp {^u_chan([0-3])[./]} $name -> channel]} {
    set ray_table($channel) $inst
  } elseif {$master eq $line_master && [regexp {^u_tracker[./]} $name]} {
    set tracker_store $inst
  }
}
if {[array size line_store] != 4 || [array size ray_table] != 4 || $tracker_store eq ""} {
  utl::error FLW 901 "Expected four line stores, four ray tables and the tracker's store,\
    found [array size line_store], [array size ray_table] and [llength $tracker_store]."
}

set line_width [expr {double([[$line_store(0) getMaster] getWidth]) / $dbu}]
set line_height [expr {double([[$line_store(0) getMaster] getHeight]) / $dbu}]
set table_width [expr {double([[$ray_table(0) getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$ray_table(0) getMaster] getHeight]) / $dbu}]

proc find_one {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one instance matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc snap_to_site {x origin step} {
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

# COLUMNS
# West to east: channel 0, channel 1, centre, channel 2, channel 3.
set core_width [expr {$core_urx - $core_llx}]
set column_width [expr {floor($core_width * (1.0 - $::env(CENTRE_WIDTH_SHARE)) / 4 / $site_width) * $site_width}]
set centre_width [expr {$core_width - 4 * $column_width}]
set column_x(0) $core_llx
set column_x(1) [expr {$core_llx + $column_width}]
set centre_x [expr {$core_llx + 2 * $column_width}]
set column_x(2) [expr {$centre_x + $centre_width}]
set column_x(3) [expr {$column_x(2) + $column_width}]

# MACRO ROWS
# West channels keep their line store at the east side of the column and the
# east channels are mirrored, so the input gaps lie at the outer sides and
# every link leaves towards the centre. Ray tables line up with the outer
# edge of their line store.
set south_y $core_lly
set north_top $core_ury
foreach channel {0 1} {
  set line_x($channel) [snap_to_site [expr {$column_x($channel) + $column_width - $line_width}] $core_llx $site_width]
  set table_x($channel) $line_x($channel)
}
foreach channel {2 3} {
  set line_x($channel) $column_x($channel)
  set table_x($channel) [snap_to_site [expr {$line_x($channel) + $line_width - $table_width}] $core_llx $site_width]
}
set tracker_x [snap_to_site [expr {$centre_x + ($centre_width - $line_width) / 2}] $core_llx $site_width]

# INPUT UNITS
# Each channel's input unit and camera pins sit in the south gap beside its
# line store, clear of the control-pin channel of the next macro east.
set keepout $::env(MACRO_KEEPOUT)
set pin_channel $::env(MACRO_PIN_CHANNEL)
set south_top [expr {$core_lly + $line_height}]
set input_box(0) [list $core_llx $core_lly [expr {$line_x(0) - $pin_channel}] $south_top]
set input_box(1) [list [expr {$line_x(0) + $line_width + $keepout}] $core_lly \
  [expr {$line_x(1) - $pin_channel}] $south_top]
set input_box(2) [list [expr {$line_x(2) + $line_width + $keepout}] $core_lly \
  [expr {$line_x(3) - $pin_channel}] $south_top]
set input_box(3) [list [expr {$line_x(3) + $line_width + $keepout}] $core_lly $core_urx $south_top]

# NORTH GAPS BESIDE THE TRACKER
set north_gap(west) [list [expr {$table_x(1) + $table_width}] $tracker_x]
set north_gap(east) [list [expr {$tracker_x + $line_width}] $table_x(2)]

set band_y [expr {($core_lly + $core_ury) / 2}]

# ROW SLOTS
# Puts a cell on the row under (x, y), in the row's orientation, at the
# nearest run of sites that no fixed cell or macro covers. Movable cells are
# ignored, since the next legalization moves them out of the way. The fixed
# spans of each row are gathered once and kept up to date here.
proc fixed_spans {row_y} {
  global fixed_spans
  if {![info exists fixed_spans]} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set origin [[[lindex $rows 0] getBBox] yMin]
    set pitch [[[lindex $rows 0] getSite] getHeight]
    foreach row $rows {
      set origin [expr {min($origin, [[$row getBBox] yMin])}]
      set fixed_spans([[$row getBBox] yMin]) {}
    }
    foreach other [$block getInsts] {
      if {![$other isFixed]} {
        continue
      }
      set box [$other getBBox]
      set first [expr {max(0, ([$box yMin] - $origin) / $pitch)}]
      set last [expr {([$box yMax] - $origin - 1) / $pitch}]
      for {set index $first} {$index <= $last} {incr index} {
        lappend fixed_spans([expr {$origin + $index * $pitch}]) [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $fixed_spans($row_y)
}

proc place_on_row {inst x y status} {
  global fixed_spans
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set chosen ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set chosen $row
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 930 "No row under [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] for [$inst getName]."
  }
  set box [$chosen getBBox]
  set site [[$chosen getSite] getWidth]
  set row_y [$box yMin]
  set blocked [fixed_spans $row_y]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$chosen getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus $status
        if {[$inst isFixed]} {
          lappend fixed_spans($row_y) [list $candidate [expr {$candidate + $width}]]
        }
        return [list $candidate $row_y]
      }
    }
  }
  utl::error FLW 931 "No free sites near the place asked for [$inst getName]."
}

# A clock cell stands at the middle of its loads. Where that lies on a macro
# it takes the nearest row that reaches under the same x.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax] - [[$inst getMaster] getWidth]} {
      continue
    }
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($row_y - $y) < $best_distance} {
      set best_distance [expr {abs($row_y - $y)}]
      set best $row_y
    }
  }
  if {$best eq ""} {
    utl::error FLW 955 "No row near $x $y for [$inst getName]."
  }
  place_on_row $inst $x $best PLACED
}

# Splits a list of {x y item} in two along its longer side until each part
# holds at most limit items and spans at most span (width plus height, in
# database units).
proc split_spread {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width + $height <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_spread [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_spread [lrange $sorted $half end] $limit $span]]
}
