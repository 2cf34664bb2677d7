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
