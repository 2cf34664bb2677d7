source $::env(FLOW_DIR)/conb_padding.tcl
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_leaf_gates.tcl
set db [ord::get_db]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 951 "[$inst getName] drives no net."
}

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets and cells of the trunk never share a name, since the parasitics of a
# net named like a cell are lost when sign-off reads the SPEF back.

# A leg is a chain of inverter pairs from (x0, y0) to (x1, y1), spaced evenly
# with the last inverter at the far end, or with the first one at the near end
# too where a weak driver starts it. It returns the net at the far end, which
# carries the clock in its own polarity again.
proc build_leg {name from_net x0 y0 x1 y1 pair_length master {first_at_start 0}} {
  upvar trunk_cells trunk_cells trunk_nets trunk_nets
  set block [ord::get_db_block]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {2 * max(1, round($length / $pair_length))}]
  set net $from_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master "clk_trunk_${name}_$stage"]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clk_trunk_${name}_${stage}_out"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set share [expr {$first_at_start ? ($stage - 1) / double($stages - 1) : $stage / double($stages)}]
    place_on_row $inst [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] FIRM
    lappend trunk_cells $inst
    lappend trunk_nets $net
  }
  puts [format "Clock trunk %-14s %7.1f um, %2d inverters" $name $length $stages]
  return $net
}

# A tap's always-on sinks hang on a leaf net of their own, whose driver
# stands at the tap. The tree builder grows the leaves from it.
proc leaf_driver {name tap_net x y master} {
  upvar trunk_cells trunk_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master "clk_tap_${name}"]
  [$inst findITerm A] connect $tap_net
  set net [odb::dbNet_create $block "clk_leaf_${name}"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  place_on_row $inst $x $y FIRM
  lappend trunk_cells $inst
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set trunk_cells {}
set trunk_nets {}
set inverter [$db findMaster $::env(CLOCK_TRUNK_INVERTER)]
set driver [$db findMaster $::env(CLOCK_TAP_DRIVER)]
set pair_length $::env(CLOCK_TRUNK_PAIR_LENGTH)

# CLOCK_CORE TAPS
# The taps were fixed at the floorplan: each regional gate stands at its tap
# with the flop that launches its enable beside it.
set core_mux [find_one $block {^u_clk_core_mux[./]}]
set core_net [output_net $core_mux]
foreach tap {chan0 chan1 chan2 chan3 matcher tracker} {
  set gate($tap) [find_one $block "^u_gate_${tap}\[./\]"]
}
array set enable_bit {chan0 0 chan1 1 chan2 2 chan3 3 matcher 4 tracker 5}
array set enable_tap {chan0 chan0 chan1 chan1 chan2 chan2 chan3 chan3 matcher centre tracker centre}
foreach tap [array names enable_bit] {
  set flop [find_one $block "^u_phase\[./\]region_enable_q\\\\?\\\[$enable_bit($tap)\\\\?\\\]"]
  set enable_flop([$flop getName]) $enable_tap($tap)
}

# CLOCK_CORE TRUNK
# Shared from the root mux to the middle of the strip, then one arm each way,
# so that the two outer channel taps are equally deep.
lassign [centre_of $core_mux] mux_x mux_y
set trunk_y $mux_y
set split_x [expr {$centre_x + $centre_width / 2}]
set split_net [build_leg shared $core_net $mux_x $trunk_y $split_x $trunk_y $pair_length $inverter 1]

set tap_net(centre) $split_net
set tap_net(matcher) $split_net
set tap_net(tracker) $split_net
set from_net $split_net
set from_x $split_x
foreach tap {chan1 chan0} arm {west_1 west_0} {
  lassign [centre_of $gate($tap)] tap_x
  set tap_net($tap) [build_leg $arm $from_net $from_x $trunk_y $tap_x $trunk_y $pair_length $inverter]
  set from_net $tap_net($tap)
  set from_x $tap_x
}
set from_net $split_net
set from_x $split_x
foreach tap {chan2 chan3} arm {east_2 east_3} {
  lassign [centre_of $gate($tap)] tap_x
  set tap_net($tap) [build_leg $arm $from_net $from_x $trunk_y $tap_x $trunk_y $pair_length $inverter]
  set from_net $tap_net($tap)
  set from_x $tap_x
}

# CLOCK_CORE LEAVES
foreach tap {chan0 chan1 chan2 chan3} {
  lassign [centre_of $gate($tap)] tap_x
  set leaf_net($tap) [leaf_driver $tap $tap_net($tap) [expr {$tap_x - 10}] [expr {$trunk_y + $row_height}] $driver]
}
set leaf_net(centre) [leaf_driver centre $split_net [expr {$split_x - 10}] [expr {$trunk_y + $row_height}] $driver]

# REGION DRIVERS
# A strong buffer beside each regional gate drives the region's tree, so the
# gate itself sees one short load. The tree builder starts from its output,
# and the padding step later widens the gap here.
foreach tap [array names gate] {
  set gate_net [output_net $gate($tap)]
  set inst [odb::dbInst_create $block $driver "clk_drive_${tap}"]
  set region_net($tap) [odb::dbNet_create $block "clk_region_${tap}"]
  $region_net($tap) setSigType CLOCK
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      move_load $iterm $region_net($tap)
    }
  }
  [$inst findITerm A] connect $gate_net
  [$inst findITerm X] connect $region_net($tap)
  lassign [centre_of $gate($tap)] gate_x gate_y
  place_on_row $inst $gate_x $gate_y FIRM
  lappend trunk_cells $inst
}

# Every load of the root moves to its tap: a regional gate onto the trunk,
# any other sink onto the always-on leaves of the region that it stands in.
array set moved {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk_cells [$iterm getInst]] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set tap ""
  foreach gate_tap [array names gate] {
    if {$inst eq $gate($gate_tap)} {
      set tap $gate_tap
    }
  }
  if {$tap ne ""} {
    move_load $iterm $tap_net($tap)
    incr moved(gate)
    continue
  }
  if {[info exists enable_flop($name)]} {
    set tap $enable_flop($name)
  } else {
    set group [$inst getGroup]
    set tap centre
    if {$group ne "NULL" && [regexp {^(channel|input)([0-3])$} [$group getName] -> kind channel]} {
      set tap chan$channel
    }
  }
  move_load $iterm $leaf_net($tap)
  incr moved($tap)
}
foreach key [lsort [array names moved]] {
  puts [format "Clock trunk: %5d loads moved to %s" $moved($key) $key]
}

# CLOCK_CAM
# The camera clock runs from its mux at the south centre up to the south side
# of the band and then east and west, with a tap above each input unit.
set cam_mux [find_one $block {^u_clk_cam_mux[./]}]
set cam_net [output_net $cam_mux]
lassign [centre_of $cam_mux] cam_x cam_y
set cam_trunk_y [expr {$south_top + $keepout + $row_height}]
set cam_root [build_leg cam_rise $cam_net $cam_x $cam_y $cam_x $cam_trunk_y $pair_length $inverter 1]
foreach channel {0 1 2 3} {
  lassign $input_box($channel) box_x0 box_y0 box_x1 box_y1
  set cam_tap_x($channel) [expr {($box_x0 + $box_x1) / 2}]
}
set from_net $cam_root
set from_x $cam_x
foreach channel {1 0} {
  set cam_tap($channel) [build_leg cam_west_$channel $from_net $from_x $cam_trunk_y $cam_tap_x($channel) \
    $cam_trunk_y $pair_length $inverter]
  set from_net $cam_tap($channel)
  set from_x $cam_tap_x($channel)
}
set from_net $cam_root
set from_x $cam_x
foreach channel {2 3} {
  set cam_tap($channel) [build_leg cam_east_$channel $from_net $from_x $cam_trunk_y $cam_tap_x($channel) \
    $cam_trunk_y $pair_length $inverter]
  set from_net $cam_tap($channel)
  set from_x $cam_tap_x($channel)
}
foreach channel {0 1 2 3} {
  set cam_leaf($channel) [leaf_driver cam$channel $cam_tap($channel) $cam_tap_x($channel) \
    [expr {$cam_trunk_y + $row_height}] $driver]
}
set cam_leaf(centre) [leaf_driver camcentre $cam_root [expr {$cam_x + 10}] [expr {$cam_trunk_y + $row_height}] $driver]

array unset moved
foreach iterm [$cam_net getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk_cells [$iterm getInst]] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  set group [$inst getGroup]
  set channel centre
  if {$group ne "NULL"} {
    regexp {^(channel|input)([0-3])$} [$group getName] -> kind channel
  }
  move_load $iterm $cam_leaf($channel)
  incr moved(cam$channel)
}
foreach key [lsort [array names moved]] {
  puts [format "Clock trunk: %5d loads moved to %s" $moved($key) $key]
}

# REGIONS
# The tree builder keeps its new cells out of every region that they do not
# belong to, which put the buffers of the channel trees into the lanes between
# the columns, up to 600 um from their sinks. The cells are placed by now, so
# the regions have served and are removed before the trees are built.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SUPPLIES AND KEEPING
global_connect
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# TRUNK RULE
# Double width and double spacing on the trunk's own wires.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# The tree builder grows a tree on each leaf net, on each region driver and
# on any gated net with more flops than a leaf gate drives by itself. A gated
# net left off this list gets no tree, which is what the leaf gates want.
set tree_nets {}
foreach tap [array names leaf_net] {
  lappend tree_nets [$leaf_net($tap) getName]
}
foreach tap [array names region_net] {
  lappend tree_nets [$region_net($tap) getName]
}
foreach channel [array names cam_leaf] {
  lappend tree_nets [$cam_leaf($channel) getName]
}
set regional_gates {}
foreach tap [array names gate] {
  lappend regional_gates $gate($tap)
}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] && [lsearch -exact $regional_gates $inst] < 0} {
    set gated_net [output_net $inst]
    if {[llength [$gated_net getITerms]] - 1 > $leaf_limit} {
      lappend tree_nets [$gated_net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "Clock trunk: [llength $trunk_cells] trunk and tap cells, trees on [llength $tree_nets] nets"
