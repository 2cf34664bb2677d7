source $::env(FLOW_DIR)/geometry.tcl

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CLOCK ROOTS
# Each root select stands inside the core right at its clock pin, so the
# trunk starts at the west edge and the camera clock at the south centre.
# The last NAND drives the trunk; its inputs' NANDs and the mode inverter
# stand beside it.
proc place_root {block mux x y dx dy} {
  set step 0
  foreach cell {u_cell u_func u_test u_mode} {
    set inst [find_one $block "^${mux}\[./\]${cell}\$"]
    place_on_row $inst [expr {$x + $step * $dx}] [expr {$y + $step * $dy}] FIRM
    incr step
  }
}
lassign [pin_centre $block clk_core] pin_x pin_y
place_root $block u_clk_core_mux [expr {$core_llx + 1}] $pin_y 6 0
lassign [pin_centre $block clk_cam] pin_x pin_y
place_root $block u_clk_cam_mux $pin_x [expr {$core_lly + 1}] 6 0

# TAP POSITIONS
# Channel taps sit at the middle of their columns and the three centre taps
# at the middle of the strip, where the trunk splits. The trunk runs in the
# row at band_y and the gates stand in the row above it.
set split_x [expr {$centre_x + $centre_width / 2}]
set gate_y [expr {$band_y + $row_height}]
foreach channel {0 1 2 3} {
  set tap_x(chan$channel) [expr {$column_x($channel) + $column_width / 2}]
  set tap_group(chan$channel) channel$channel
}
set tap_x(matcher) [expr {$split_x + 20}]
set tap_x(tracker) [expr {$split_x - 40}]
set tap_group(matcher) centre
set tap_group(tracker) centre

# REGIONAL GATES AND THEIR ENABLE FLOPS
# Bit k of region_enable_q drives gate k. The flop stands beside its gate and
# joins the gate's region, so that its scan chain is that region's too.
set enable_bit(chan0) 0
set enable_bit(chan1) 1
set enable_bit(chan2) 2
set enable_bit(chan3) 3
set enable_bit(matcher) 4
set enable_bit(tracker) 5

foreach tap {chan0 chan1 chan2 chan3 matcher tracker} {
  set gate [find_one $block "^u_gate_${tap}\[./\]"]
  set flop [find_one $block "^u_phase\[./\]region_enable_q\\\\?\\\[$enable_bit($tap)\\\\?\\\]"]
  lassign [place_on_row $gate $tap_x($tap) $gate_y FIRM] gate_x
  set flop_x [expr {double($gate_x + [[$gate getMaster] getWidth]) / $dbu}]
  place_on_row $flop $flop_x $gate_y FIRM

  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group removeInst $flop
  }
  [$block findGroup $tap_group($tap)] addInst $flop

  puts [format "Clock tap %-8s gate %-26s at %8.2f %8.2f, enable flop %s" $tap [$gate getName] \
    [expr {double([lindex [$gate getLocation] 0]) / $dbu}] [expr {double([lindex [$gate getLocation] 1]) / $dbu}] \
    [$flop getName]]
}
