source $::env(FLOW_DIR)/conb_padding.tcl
source $::env(FLOW_DIR)/geometry.tcl
global always_on_gates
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

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Nets and cells of the clock network never share a name, since the
# parasitics of a net named like a cell are lost when sign-off reads the SPEF
# back.
proc clock_cell {master name input_net x y status} {
  upvar #0 clock_cells clock_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  if {$status eq "NEAR"} {
    place_near $inst $x $y
  } else {
    place_on_row $inst $x $y $status
  }
  lappend clock_cells $inst
  return $net
}

# PAIRED STAGES
# A second inverter beside a trunk stage, on the same input and output nets,
# halves the drive's share of the stage delay. Every repair of the flow
# refuses a net with two drivers (RSZ-9360), dont-touch or not, so the second
# inverter takes only its input here, and clock_pairs.tcl joins its output
# after the routed ECO, the last repair.
proc pair_stage {name input_net output_net x y} {
  upvar #0 clock_cells clock_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_INVERTER)]
  set inst [odb::dbInst_create $block $master "${name}_pair"]
  [$inst findITerm A] connect $input_net
  place_on_row $inst [expr {$x + double([$master getWidth]) / [$block getDbUnitsPerMicron]}] $y FIRM
  lappend clock_cells $inst
}

# TRUNK
# Single inverters at the given x positions, in order along the run. Each
# segment is returned as its net, span and polarity, so that a tap can pick
# the segment that passes it. The last segment ends at x_end.
proc build_trunk_at {name from_net polarity positions x_end y {paired 0}} {
  upvar #0 trunk_nets trunk_nets
  set segments {}
  set net $from_net
  set start [lindex $positions 0]
  set stage 0
  foreach x $positions {
    incr stage
    lappend segments [list $net $start $x $polarity]
    set input_net $net
    set net [clock_cell $::env(CLOCK_TRUNK_INVERTER) "clk_trunk_${name}_$stage" $net $x $y FIRM]
    if {$paired} {
      pair_stage "clk_trunk_${name}_$stage" $input_net $net $x $y
    }
    lappend trunk_nets $net
    set polarity [expr {!$polarity}]
    set start $x
  }
  lappend segments [list $net $start $x_end $polarity]
  puts [format "Clock trunk %-10s %d inverters from %.1f to %.1f um" $name $stage [lindex $positions 0] \
    [lindex $positions end]]
  return $segments
}

# A tap takes the segment that passes it, through a cell of its own: an
# inverter on a segment of inverted polarity, a buffer otherwise. The router
# keeps a clock net to the clock layers only while no gate or register clock
# pin is on it, so no long trunk segment carries a gate. Only the last
# segment, which ends at its tap, feeds the tap's loads directly: an arm's
# far tap, given with far 1. An inner tap that the last segment passes takes
# a tap cell too.
proc tap_net {segments name x y {far 1}} {
  set last [lindex $segments end 0]
  foreach segment $segments {
    lassign $segment net start end polarity
    if {($x - $start) * ($x - $end) <= 0 && $x != $end} {
      if {$polarity && $net eq $last && $far} {
        return $net
      }
      set master [expr {$polarity ? $::env(CLOCK_TAP_BUFFER) : $::env(CLOCK_TAP_INVERTER)}]
      return [clock_cell $master "clk_tap_$name" $net $x $y FIRM]
    }
  }
  utl::error FLW 952 "No trunk segment passes the tap $name at $x um."
}

# DISTRIBUTION BELOW A TAP
# Drive cells at the tap or gate, the inverter levels of CLOCK_LEVELS and the
# leaves. Leaf gates drive their flops directly; other sinks get a clock
# buffer for each cluster. A cluster is split until it holds few enough sinks
# and spans little enough of the die. The drives are buffers where the levels
# below them invert an even number of times and inverters otherwise, so that
# every sink gets the true clock.
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# One level of drivers: each cluster of loads gets a cell at its middle, and
# the cells' input pins are returned as the loads of the level above.
proc drive_level {name level master loads limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  set index 0
  foreach cluster [split_spread $loads $limit [expr {$span * $dbu}]] {
    lassign [cluster_middle $cluster] cluster_x cluster_y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clk_${level}_${name}_$index"]
    set net [odb::dbNet_create $block "clk_${level}_${name}_${index}_net"]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    place_near $inst [expr {$cluster_x / $dbu}] [expr {$cluster_y / $dbu}]
    upvar #0 clock_cells clock_cells
    lappend clock_cells $inst
    lappend inputs [list [expr {round($cluster_x)}] [expr {round($cluster_y)}] [$inst findITerm A]]
    incr index
  }
  return $inputs
}

proc inverting {master} {
  return [regexp {__clkinv_[0-9]+$} $master]
}

# Drive cells at (x, y) on the input net, each taking up to limit of the
# loads, numbered on from first.
proc drive_cells {name input_net master loads limit x y first} {
  set index $first
  foreach cluster [split_spread $loads $limit 1e12] {
    set net [clock_cell $master "clk_drive_${name}_$index" $input_net $x $y FIRM]
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    incr index
  }
  return [expr {$index - $first}]
}

# levels "none" builds no inverter level. With direct, a distribution whose
# clusters are few is driven by its input net alone: behind an always-on leaf
# gate, which then drives its cluster buffers itself. drive_limit, where
# given, is the most loads of one drive.
proc distribute {name input_net iterms x y {levels ""} {direct 0} {drive_limit ""}} {
  global always_on_gates
  if {[llength $iterms] == 0} {
    utl::error FLW 954 "The clock distribution $name has no sinks."
  }
  set gates {}
  set whole {}
  set plain {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $always_on_gates $inst] >= 0} {
      lappend whole [load_point $iterm]
    } elseif {[regexp {__sdlclkp_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [load_point $iterm]
    } else {
      lappend plain [load_point $iterm]
    }
    $iterm disconnect
  }
  set loads $gates
  if {[llength $plain] > 0} {
    set loads [concat $loads [drive_level $name cluster $::env(CLOCK_CLUSTER_CELL) $plain \
      $::env(CLOCK_CLUSTER_SINKS) $::env(CLOCK_CLUSTER_SPAN)]]
  }
  set counts [list [expr {[llength $loads] - [llength $gates]}]]

  if {$direct && [llength $whole] == 0 && [llength $loads] <= $::env(CLOCK_GATE_DIRECT_LOADS)} {
    foreach item $loads {
      [lindex $item 2] connect $input_net
    }
    puts [format "Clock distribution %-12s %5d sinks, %3d clusters on the gate itself" $name \
      [llength $iterms] [llength $loads]]
    return
  }

  # A small distribution whose leaves one branch could take needs no
  # inverter level, and its drives take the leaves directly.
  if {$levels eq ""} {
    set levels $::env(CLOCK_LEVELS)
  }
  if {[llength $loads] == 0 || $levels ne "none" && [llength [split_spread $loads [lindex $levels 2] \
      [expr {[lindex $levels 3] * [[ord::get_db_block] getDbUnitsPerMicron]}]]] == 1} {
    set levels none
  }
  if {$levels eq "none"} {
    set levels {}
  }
  set inversions 0
  foreach {level master limit span} $levels {
    set loads [drive_level $name $level $master $loads $limit $span]
    lappend counts [llength $loads]
    incr inversions [inverting $master]
  }

  # The drives all stand at the tap, so that their input net stays short and
  # the padding can go ahead of them as one cell. The leaves take the true
  # clock: the drives invert where the levels invert an odd number of times.
  set drive_master [expr {$inversions % 2 ? $::env(CLOCK_DRIVE_CELL) : $::env(CLOCK_DRIVE_BUFFER)}]
  if {[inverting $drive_master] != $inversions % 2} {
    utl::error FLW 957 "The drive cell $drive_master leaves the distribution $name inverted."
  }
  # Behind a whole gate the drives take more loads each, so that the gate
  # itself sees few of them.
  if {$drive_limit eq ""} {
    set drive_limit [expr {$direct ? $::env(CLOCK_LEAF_DRIVE_SINKS) : $::env(CLOCK_DRIVE_SINKS)}]
  }
  set drives 0
  if {[llength $loads] > 0} {
    set drives [drive_cells $name $input_net $drive_master $loads $drive_limit $x $y 0]
  }
  # An always-on leaf gate that is kept whole takes the clock from a buffer
  # drive of its own at the tap, one stage below it, so that its flops stand
  # no deeper than the others.
  set whole_drives 0
  if {[llength $whole] > 0} {
    set whole_drives [drive_cells $name $input_net $::env(CLOCK_DRIVE_BUFFER) $whole \
      $::env(CLOCK_WHOLE_GATE_DRIVE_SINKS) $x $y $drives]
  }
  lappend counts $drives
  puts [format "Clock distribution %-12s %5d sinks, %3d leaf gates, %2d kept whole; clusters and levels up to the drives: %s; %s drives, %d for whole gates" \
    $name [llength $iterms] [llength $gates] [llength $whole] [join $counts " "] \
    [regsub {^sky130_fd_sc_hd__} $drive_master ""] $whole_drives]
}

# The hook runs inside a procedure, and the procedures above share these.
global clock_cells trunk_nets
set clock_cells {}
set trunk_nets {}
set stage_length $::env(CLOCK_TRUNK_STAGE_LENGTH)

# CLOCK_CORE TAPS
# The taps were fixed at the floorplan: each regional gate stands at its tap
# with the flop that launches its enable beside it.
set core_root [[[find_one $block {^u_clk_core_mux[./]u_cell$}] findITerm Y] getNet]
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
# Shared from the root select at the west pin to the middle of the strip,
# then one arm each way, so that the outer channels are equally deep and part
# only at the middle, where the derates' credit ends. The shared run's last
# segment ends at the split without an inverter, and each arm starts with an
# inverter there, so that the split net carries no arm's wire.
lassign [centre_of [find_one $block {^u_clk_core_mux[./]u_cell$}]] root_x trunk_y
set split_x [expr {$centre_x + $centre_width / 2}]
foreach tap {chan0 chan1 chan2 chan3} {
  lassign [centre_of $gate($tap)] tap_x($tap)
}
set tap_x(centre) $split_x

set shared_start [expr {$root_x + 5}]
set shared_count [expr {max(1, int(ceil(($split_x - $shared_start) / $stage_length)))}]
set positions {}
for {set index 0} {$index < $shared_count} {incr index} {
  lappend positions [expr {$shared_start + ($split_x - $shared_start) * $index / double($shared_count)}]
}
set paired [expr {$::env(CLOCK_TRUNK_PAIRED) ne "0"}]
if {$::env(CLOCK_SPLIT_STAGES) eq "arm"} {
  # One stage per arm at the split: the last shared stage is built twice, and
  # each copy drives its own wire to its arm, so that neither drives both.
  set last_x [lindex $positions end]
  set shared_segments [build_trunk_at shared $core_root 1 [lrange $positions 0 end-1] $last_x $trunk_y $paired]
  set feed_net [lindex $shared_segments end 0]
  set split_polarity [expr {![lindex $shared_segments end 3]}]
  set offset 0
  foreach arm {west east} {
    set split_net($arm) [clock_cell $::env(CLOCK_TRUNK_INVERTER) "clk_trunk_split_$arm" $feed_net \
      [expr {$last_x + $offset}] $trunk_y FIRM]
    if {$paired} {
      pair_stage "clk_trunk_split_$arm" $feed_net $split_net($arm) [expr {$last_x + $offset}] $trunk_y
    }
    lappend trunk_nets $split_net($arm)
    set offset 10
  }
  set centre_segments [list [list $split_net(west) $last_x [expr {$split_x + 1}] $split_polarity]]
  puts [format "Clock trunk split      one stage per arm at %.1f um" $last_x]
} else {
  set shared_segments [build_trunk_at shared $core_root 1 $positions [expr {$split_x + 1}] $trunk_y $paired]
  set split_net(west) [lindex $shared_segments end 0]
  set split_net(east) $split_net(west)
  set split_polarity [lindex $shared_segments end 3]
  set centre_segments [lrange $shared_segments end end]
}

# Each arm starts with an inverter at the split and spaces its inverters
# evenly, so that no stage is a stub: the last segment runs to the far tap
# and feeds its loads. The far tap needs the true clock again.
foreach arm {west east} far {chan0 chan3} {
  set length [expr {abs($tap_x($far) - $split_x)}]
  set count [expr {max(1, int(ceil($length / $stage_length)))}]
  if {($split_polarity + $count) % 2 != 1} {
    incr count
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$split_x + ($tap_x($far) - $split_x) * $index / double($count)}]
  }
  set arm_segments($arm) [lrange [build_trunk_at $arm $split_net($arm) $split_polarity $positions \
    [expr {$tap_x($far) + ($tap_x($far) > $split_x ? 1e6 : -1e6)}] $trunk_y $paired] 1 end]
}

set tap_y [expr {$trunk_y + $row_height}]
set tap_net(chan0) [tap_net $arm_segments(west) chan0 $tap_x(chan0) $tap_y]
set tap_net(chan1) [tap_net $arm_segments(west) chan1 $tap_x(chan1) $tap_y 0]
set tap_net(chan2) [tap_net $arm_segments(east) chan2 $tap_x(chan2) $tap_y 0]
set tap_net(chan3) [tap_net $arm_segments(east) chan3 $tap_x(chan3) $tap_y]
set tap_net(centre) [tap_net $centre_segments centre $tap_x(centre) $tap_y]
set gate_tap(chan0) chan0
set gate_tap(chan1) chan1
set gate_tap(chan2) chan2
set gate_tap(chan3) chan3
set gate_tap(matcher) centre
set gate_tap(tracker) centre

# Every load of the root moves to its tap: a regional gate onto the tap net,
# any other sink into the always-on part of the tap in whose column it stands.
array set always_on {chan0 {} chan1 {} chan2 {} chan3 {} centre {}}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $clock_cells [$iterm getInst]] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set is_gate ""
  foreach tap [array names gate] {
    if {$inst eq $gate($tap)} {
      set is_gate $tap
    }
  }
  if {$is_gate ne ""} {
    move_load $iterm $tap_net($gate_tap($is_gate))
    continue
  }
  if {[info exists enable_flop($name)]} {
    set tap $enable_flop($name)
  } else {
    set group [$inst getGroup]
    set tap centre
    if {$group ne "NULL" && [regexp {^(channel|input)([0-3])$} [$group getName] -> kind channel]} {
      set tap chan$channel
    } else {
      # A sink of no channel that the placer put beyond the inner channel
      # taps, such as a reset synchronizer near its pin, takes the nearest
      # channel tap's always-on part.
      lassign [centre_of $inst] sink_x
      if {$sink_x < $tap_x(chan1) || $sink_x > $tap_x(chan2)} {
        set nearest 1e12
        foreach channel_tap {chan0 chan1 chan2 chan3} {
          if {abs($sink_x - $tap_x($channel_tap)) < $nearest} {
            set nearest [expr {abs($sink_x - $tap_x($channel_tap))}]
            set tap $channel_tap
          }
        }
      }
    }
  }
  lappend always_on($tap) $iterm
}

# WHOLE GATES WITHIN REACH
# A whole gate that the placer put far from its tap takes its clock over a
# long wire, with a slow edge into the gate. The register bank's gate, 720 um
# from the centre tap, took 0.64 ns to reach and 0.56 ns to pass, and set the
# skew (run 025). Each whole gate further than CLOCK_WHOLE_GATE_REACH from its
# tap is moved towards the tap to that distance. Its drives stand beside it,
# so the rest of the wire lies behind them, where buffer drives take it.
set whole_moved 0
foreach tap {chan0 chan1 chan2 chan3 centre} {
  foreach iterm $always_on($tap) {
    set inst [$iterm getInst]
    if {[lsearch -exact $always_on_gates $inst] < 0} {
      continue
    }
    lassign [centre_of $inst] gate_x gate_y
    set distance [expr {abs($gate_x - $tap_x($tap)) + abs($gate_y - $tap_y)}]
    if {$distance > $::env(CLOCK_WHOLE_GATE_REACH)} {
      set share [expr {$::env(CLOCK_WHOLE_GATE_REACH) / $distance}]
      place_near $inst [expr {$tap_x($tap) + ($gate_x - $tap_x($tap)) * $share}] \
        [expr {$tap_y + ($gate_y - $tap_y) * $share}]
      incr whole_moved
    }
  }
}
puts "Clock network: $whole_moved whole gates moved to within $::env(CLOCK_WHOLE_GATE_REACH) um of their taps"

# The always-on leaf gates kept whole form a distribution of their own at
# the tap, with its own padding, since their flops stand deeper than the
# tap's other flops.
foreach tap {chan0 chan1 chan2 chan3 centre} {
  set whole_gates {}
  set others {}
  foreach iterm $always_on($tap) {
    if {[lsearch -exact $always_on_gates [$iterm getInst]] >= 0} {
      lappend whole_gates $iterm
    } else {
      lappend others $iterm
    }
  }
  distribute ${tap}_aon $tap_net($tap) $others [expr {$tap_x($tap) - 10}] $tap_y "" 0 \
    $::env(CLOCK_ALWAYS_ON_DRIVE_SINKS)
  if {[llength $whole_gates] > 0} {
    distribute ${tap}_aon_whole $tap_net($tap) $whole_gates [expr {$tap_x($tap) + 10}] $tap_y
  }
}
# Behind each always-on leaf gate kept whole, the gate drives its cluster
# buffers itself where they are few, and clock buffers take them otherwise.
set index 0
foreach inst $always_on_gates {
  set gated_net [output_net $inst]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of $inst] gate_x gate_y
  distribute leaf$index $gated_net $loads $gate_x $gate_y none 1
  incr index
}
foreach tap [array names gate] {
  set gated_net [output_net $gate($tap)]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of $gate($tap)] gate_x gate_y
  distribute $tap $gated_net $loads $gate_x $gate_y
}

# CLOCK_CAM
# The camera clock rises from its root select at the south centre to the
# south side of the band and runs east and west, with a tap above each input
# unit. Each arm starts with an inverter at the corner and spaces an even
# count of inverters evenly, so that its last segment runs to the outer tap
# and feeds it with the true clock, as the arms of clk_core do. Its stages
# are longer than the core trunk's (CLOCK_CAM_STAGE_LENGTH): four stages of
# 650 um took 1.18 ns to the outer tap, and a stage's delay is mostly its
# inverter's own, so two stages of about 1,300 um cost less (run 027).
set cam_cell [find_one $block {^u_clk_cam_mux[./]u_cell$}]
set cam_root [[$cam_cell findITerm Y] getNet]
lassign [centre_of $cam_cell] cam_x cam_y
set cam_trunk_y [expr {$south_top + $keepout + $row_height}]

# SCAN CLOCK TO THE ROOT SELECTS
# scan_clk enters at the west edge, and the placer's repair strings weak
# buffers and inverters in front of both root selects' test inputs. Along the
# 2.9 mm to the camera root select that put the camera registers 1.31 ns after
# the mean arrival of the port registers in shift mode, over the sign-off's
# 1.2 ns (run 022). In front of the core select such a string put the core
# registers 0.9 ns late (run 036), and the shift round of the ECO then padded
# camera-to-core paths with hold cells that broke functional setup (run 037).
# Both strings go, up to the port's own buffer. The core select's test input
# then hangs on that buffer, and an even count of trunk inverters runs below
# the trunk to the middle of the strip and feeds the camera select. A string
# may end on a net with other loads, whose polarity is unknown, so each select
# is joined to the buffer's output and never to the end of its string.
proc remove_string {pin stop_net} {
  set net [$pin getNet]
  $pin disconnect
  set removed 0
  while {$net ne "NULL" && [$net getName] ne [$stop_net getName] && [llength [$net getBTerms]] == 0} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver eq "" || \
        ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if {[$input getName] eq [$stop_net getName]} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return [list $removed $net]
}

# The port keeps its single buffer as its load.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_feed $scan_net
set port_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set scan_feed [output_net [[lindex $port_loads 0] getInst]]
}

set core_test_pin [[find_one $block {^u_clk_core_mux[./]u_test$}] findITerm A]
lassign [remove_string $core_test_pin $scan_net] removed net
$core_test_pin connect $scan_feed
puts "Clock trunk scan: $removed repair cells removed before the core select"

set cam_test_pin [[find_one $block {^u_clk_cam_mux[./]u_test$}] findITerm A]
lassign [remove_string $cam_test_pin $scan_net] removed net
set scan_y [expr {$trunk_y - 2 * $row_height}]
set scan_x0 [expr {$root_x + 15}]
set count [expr {max(2, int(ceil(($cam_x - $scan_x0) / $stage_length)))}]
if {$count % 2 != 0} {
  incr count
}
set positions {}
for {set index 0} {$index < $count} {incr index} {
  lappend positions [expr {$scan_x0 + ($cam_x - $scan_x0) * $index / double($count - 1)}]
}
set scan_segments [build_trunk_at scan $scan_feed 1 $positions $cam_x $scan_y]
$cam_test_pin connect [lindex $scan_segments end 0]
puts "Clock trunk scan: $removed repair cells removed before the camera select"

foreach channel {0 1 2 3} {
  lassign $input_box($channel) box_x0 box_y0 box_x1 box_y1
  set cam_tap_x($channel) [expr {($box_x0 + $box_x1) / 2}]
}
# With two stages an arm's second inverter stands just beyond its inner tap,
# so that the inner tap takes the first, inverted segment near its end
# through a tap inverter. Evenly spaced, the inner tap fell on the last
# segment, and its tap buffer put the inner write sides 0.18 ns after the
# outer ones (run 027).
foreach arm {west east} far {0 3} inner {1 2} {
  set far_x $cam_tap_x($far)
  set count [expr {max(2, int(ceil(abs($far_x - $cam_x) / $::env(CLOCK_CAM_STAGE_LENGTH))))}]
  if {$count % 2 != 0} {
    incr count
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$cam_x + ($far_x - $cam_x) * $index / double($count)}]
  }
  if {$count == 2} {
    set positions [list $cam_x [expr {$cam_tap_x($inner) + ($far_x > $cam_x ? 1 : -1) * $::env(CLOCK_CAM_INNER_LEAD)}]]
  }
  set cam_segments($arm) [lrange [build_trunk_at cam_$arm $cam_root 1 $positions \
    [expr {$far_x + ($far_x > $cam_x ? 1e6 : -1e6)}] $cam_trunk_y] 1 end]
}
set cam_tap_y [expr {$cam_trunk_y + $row_height}]
set cam_tap(0) [tap_net $cam_segments(west) cam0 $cam_tap_x(0) $cam_tap_y]
set cam_tap(1) [tap_net $cam_segments(west) cam1 $cam_tap_x(1) $cam_tap_y 0]
set cam_tap(2) [tap_net $cam_segments(east) cam2 $cam_tap_x(2) $cam_tap_y 0]
set cam_tap(3) [tap_net $cam_segments(east) cam3 $cam_tap_x(3) $cam_tap_y]

# Each write side stops behind a gate of its own, which stands at its tap.
# Nothing else of a channel may hang on the camera clock ahead of the gate.
foreach channel {0 1 2 3} {
  set cam_gate($channel) [find_one $block "^u_chan${channel}\[./\]u_input\[./\]u_cam_gate\[./\]u_cell\$"]
  place_on_row $cam_gate($channel) [expr {$cam_tap_x($channel) + 5}] [expr {$cam_tap_y + $row_height}] FIRM
}
array set cam_loads {0 {} 1 {} 2 {} 3 {} centre {}}
foreach iterm [$cam_root getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $clock_cells [$iterm getInst]] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  set gated ""
  foreach channel {0 1 2 3} {
    if {$inst eq $cam_gate($channel)} {
      set gated $channel
    }
  }
  if {$gated ne ""} {
    move_load $iterm $cam_tap($gated)
    continue
  }
  set group [$inst getGroup]
  set channel centre
  if {$group ne "NULL"} {
    regexp {^(channel|input)([0-3])$} [$group getName] -> kind channel
  }
  lappend cam_loads($channel) $iterm
}
foreach channel {0 1 2 3} {
  if {[llength $cam_loads($channel)] > 0} {
    utl::error FLW 958 "[llength $cam_loads($channel)] clock pins of channel $channel take clk_cam ahead of its gate."
  }
  set gated_net [output_net $cam_gate($channel)]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of $cam_gate($channel)] gate_x gate_y
  distribute cam$channel $gated_net $loads $gate_x $gate_y $::env(CLOCK_CAM_LEVELS) 0 \
    $::env(CLOCK_CAM_DRIVE_SINKS)
}
distribute camcentre $cam_root $cam_loads(centre) [expr {$cam_x + 10}] [expr {$cam_y + $row_height}] "" 0 \
  $::env(CLOCK_ALWAYS_ON_DRIVE_SINKS)

# REGIONS
# The regions have served once the cells are placed. New clock cells belong
# to none of them, and legalisation would push them out into the lanes.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SUPPLIES AND KEEPING
# The stock step before the tree copies clock inverters out to their loads,
# and repair would resize them; every cell of the network is kept.
global_connect
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $clock_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# TRUNK RULE
# A stage's delay is mostly its inverter driving the wire's capacitance, and
# half of an arm's capacitance was coupling to signal wires on the
# neighbouring met3 tracks (run 018). The trunk keeps the default width, since
# a wider wire raises the capacitance, and gets a wider spacing on met3
# (CLOCK_TRUNK_SPACING, um), which keeps signals off its neighbouring tracks.
# The grid's via stacks sit on the rails, 0.165 um above and below them on
# met3, and the tracks 1.02 um from a rail leave 0.705 um to them: a spacing
# of up to 0.7 um fits there without a jog. Run 011's double width and
# spacing did not, and stepped between tracks at every met4 strap.
if {$::env(CLOCK_TRUNK_SPACING) ne ""} {
  create_ndr -name clock_trunk -spacing [list met3 $::env(CLOCK_TRUNK_SPACING)]
  set ruled 0
  foreach net [concat [list $core_root $cam_root] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
  puts "Clock network: $ruled trunk nets keep $::env(CLOCK_TRUNK_SPACING) um of met3 spacing"
}
puts "Clock network: [llength $clock_cells] cells placed, [llength $trunk_nets] trunk nets"
