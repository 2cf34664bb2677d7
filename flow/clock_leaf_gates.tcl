# LEAF GATE COPIES
# Below a regional gate a leaf gate is the last stage of its tree and drives
# its flops directly, so a gate with more flops than CLOCK_LEAF_GATE_SINKS, or
# flops spread wider than CLOCK_LEAF_GATE_SPAN, is copied, one copy for each
# cluster of its flops, standing at the cluster's middle. The span keeps the
# slew at the flops within sign-off's 150 ps at tt. Every copy takes the same clock, enable and scan enable as the
# original.

proc cluster_middle {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

set leaf_limit $::env(CLOCK_LEAF_GATE_SINKS)
set scan_driver [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set leaf_copies 0
set leaf_gates_split 0
set always_on_gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] || [regexp {^u_gate_|[./]u_cam_gate[./]} [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  # A leaf gate of an always-on part with more than CLOCK_WHOLE_GATE_SINKS
  # flops is not copied, since every copy's clock pin would toggle with the
  # cameras stopped. The clock trunk step builds a
  # distribution behind it instead, which stops with the gate.
  set feed_driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver [[$iterm getInst] getName]
    }
  }
  if {![regexp {^u_gate_} $feed_driver] && [llength $items] > $::env(CLOCK_WHOLE_GATE_SINKS)} {
    lappend always_on_gates $inst
    continue
  }

  # A storage row behind a write-side gate keeps its gate whole: with its nine
  # flops in two copies, the write side's drives saw twice the loads.
  set limit $leaf_limit
  if {[regexp {[./]u_cam_gate[./]} $feed_driver]} {
    set limit $::env(CLOCK_CAM_LEAF_GATE_SINKS)
  }
  set clusters [split_spread $items $limit [expr {$::env(CLOCK_LEAF_GATE_SPAN) * $dbu}]]
  set group [$inst getGroup]
  set index 0

  # The copies of one gate share a scan enable buffer, so that scan_en sees
  # one load for each gate and not one for each copy.
  set scan_net [[$inst findITerm SCE] getNet]
  if {[llength $clusters] > 1} {
    set scan_buffer [odb::dbInst_create $block $scan_driver "[$inst getName]_scan_enable"]
    set scan_net_local [odb::dbNet_create $block "[$gated_net getName]_scan_enable"]
    [$scan_buffer findITerm A] connect $scan_net
    [$scan_buffer findITerm X] connect $scan_net_local
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_net_local
    set scan_net $scan_net_local
    lassign [cluster_middle $items] x y
    place_near $scan_buffer [expr {$x / $dbu}] [expr {$y / $dbu}]
  }
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $inst
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$index"]
      foreach pin {CLK GATE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm SCE] connect $scan_net
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      if {$group ne "NULL"} {
        $group addInst $copy
      }
      incr leaf_copies
    }
    if {$index > 0} {
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    lassign [cluster_middle $cluster] x y
    place_near $copy [expr {$x / $dbu}] [expr {$y / $dbu}]
    incr index
  }
  if {[llength $clusters] > 1} {
    incr leaf_gates_split
  }
}
puts "Leaf gates: $leaf_gates_split gates over $leaf_limit flops split, $leaf_copies copies added,\
  [llength $always_on_gates] always-on gates kept whole"
