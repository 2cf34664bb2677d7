source $::env(FLOW_DIR)/geometry.tcl

# Signals stay on met1 to met4: north and south pins on met2, west pins on met3.
set vertical met2
set horizontal met3

# Pins go on the layer's tracks: south pins on every tenth met2 track, north
# pins on every sixth, west pins on every fifteenth met3 track.
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_row {names layer x y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $x 0.23 0.46] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc bus {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

proc scan_pin {name x} {
  upvar die_ury die_ury
  place_pin -pin_name $name -layer met2 -location [list [on_track $x 0.23 0.46] $die_ury] -force_to_die_boundary
}

# WEST EDGE
# clk_core enters at mid-height of the band, where the trunk runs.
set y [expr {$band_y - 20.4}]
foreach name {scan_en test_mode clk_core rst_core_n scan_clk} {
  place_pin -pin_name $name -layer $horizontal -location [list 0 [on_track $y 0.34 0.68]] -force_to_die_boundary
  set y [expr {$y + 10.2}]
}

# SOUTH EDGE
# Each camera's pins sit over its channel's input unit, in the gap beside
# its line store.
set south_pitch 4.6
foreach channel {0 1 2 3} {
  lassign $input_box($channel) x0 y0 x1 y1
  set names [concat [bus cam${channel}_pixel 8] cam${channel}_valid cam${channel}_line_start]
  place_row $names $vertical [expr {($x0 + $x1 - ([llength $names] - 1) * $south_pitch) / 2}] 0 $south_pitch
}
place_row {clk_cam rst_cam_n} $vertical [expr {$centre_x + $centre_width / 2 - 4.6}] 0 9.2

# NORTH EDGE
# Record and register ports use the gaps on either side of the tracker's
# store. Each scan chain has its input at the west end and its output at the
# east end of the region it serves, as the chains are stitched west to east.
set north_pitch 2.76
lassign $north_gap(west) x0 x1
set rec_end [place_row [concat [bus rec_data 64] rec_valid rec_ready] $vertical \
  [expr {$x0 + $keepout + 20}] $die_ury $north_pitch]
scan_pin "scan_in\[4\]" [expr {max($rec_end + 10, $centre_x + 20)}]
scan_pin "scan_out\[4\]" [expr {$tracker_x - $pin_channel - 20}]
scan_pin "scan_in\[5\]" [expr {$tracker_x - $pin_channel - 10}]

lassign $north_gap(east) x0 x1
scan_pin "scan_out\[5\]" [expr {$x0 + $keepout + 10}]
scan_pin "scan_in\[6\]" [expr {$x0 + $keepout + 20}]
place_row [concat reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]] \
  $vertical [expr {$x0 + $keepout + 30}] $die_ury $north_pitch
scan_pin "scan_out\[6\]" [expr {$column_x(2) - 20}]

foreach channel {0 1 2 3} {
  scan_pin "scan_in\[$channel\]" [expr {$column_x($channel) + 20}]
  scan_pin "scan_out\[$channel\]" [expr {$table_x($channel) + $table_width + $keepout + 10}]
}
scan_pin "scan_in\[7\]" [expr {$column_x(0) + 30}]
scan_pin "scan_out\[7\]" [expr {$table_x(3) + $table_width + $keepout + 20}]
