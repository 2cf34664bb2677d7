source $::env(FLOW_DIR)/geometry.tcl

# SOUTH ROW
# Line stores are mirrored so that their port-0 pins face north into the band.
foreach channel {0 1 2 3} {
  place_macro -macro_name [$line_store($channel) getName] \
    -location [list $line_x($channel) $south_y] -orientation MX -exact
}

# NORTH ROW
foreach channel {0 1 2 3} {
  place_macro -macro_name [$ray_table($channel) getName] \
    -location [list $table_x($channel) [expr {$north_top - $table_height}]] -orientation R0 -exact
}
place_macro -macro_name [$tracker_store getName] \
  -location [list $tracker_x [expr {$north_top - $line_height}]] -orientation R0 -exact

# PIN CHANNELS
# Control pins sit on each macro's west edge. A soft blockage keeps the placer
# out of a channel there, so that the router reaches them from the band.
set macros [list $tracker_store]
foreach channel {0 1 2 3} {
  lappend macros $line_store($channel) $ray_table($channel)
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list [expr {max($core_llx, $x0 - $::env(MACRO_PIN_CHANNEL))}] $y0 $x0 $y1] -soft
  puts [format "Macro %-40s %-34s %-2s x %9.3f y %8.3f top %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $y1]
}
