source $::env(FLOW_DIR)/geometry.tcl

set lane [expr {$::env(REGION_LANE) / 2.0}]

# SEEDS BY INSTANCE PATH
# Registers and wrapped cells keep their instance path. Synthesis names the
# rest by number only.
proc unit_of {name} {
  if {[regexp {^u_chan([0-3])[./]u_input[./]} $name -> channel]} {
    return input$channel
  }
  if {[regexp {^u_chan([0-3])[./]} $name -> channel] || [regexp {^u_gate_chan([0-3])[./]} $name -> channel]} {
    return channel$channel
  }
  if {[regexp {^u_(matcher|tracker|output|regs|phase|gate_matcher|gate_tracker)[./]} $name]} {
    return centre
  }
  return ""
}

array unset unit
array unset seeds
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^(split|rebuffer|clone|wire|place|load_slew|max_cap)[0-9]} $name]} {
    continue
  }
  set unit($inst) [unit_of $name]
  if {$unit($inst) ne ""} {
    lappend seeds($unit($inst)) $inst
  }
}
set seeded [array size unit]

# FAN-IN CONES
# Logic goes with the registers that it feeds. A cell whose fan-out reaches
# registers of two units is left free, so that the placer puts it between
# them. Resets, enables and other nets that fan out everywhere stay free too.
array unset reach
array unset seen
foreach name [array names seeds] {
  set frontier $seeds($name)
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if {![$driver isOutputSignal] || [info exists unit($cell)] || [info exists seen($name,$cell)]} {
            continue
          }
          set seen($name,$cell) 1
          lappend reach($cell) $name
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
}
set shared 0
foreach cell [array names reach] {
  if {[llength $reach($cell)] == 1} {
    set unit($cell) [lindex $reach($cell) 0]
  } else {
    incr shared
  }
}

# REGIONS
# Members must stay inside their boxes. Other cells may enter, and they join
# the region they stand in before each legalization (region_members.tcl).
proc unit_region {name boxes} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  return [odb::dbGroup_create $region $name]
}

# Each channel's region is its column less the lanes and its input unit's
# box, so that it covers its own macros too: a buffer that the repair drops
# over a macro then joins the channel and is legalized beside it.
set group(centre) [unit_region centre [list [list [expr {$centre_x + $lane}] $core_lly \
  [expr {$centre_x + $centre_width - $lane}] $core_ury]]]
foreach channel {0 1 2 3} {
  set x0 [expr {$channel == 0 ? $core_llx : $column_x($channel) + $lane}]
  set x1 [expr {$channel == 3 ? $core_urx : $column_x($channel) + $column_width - $lane}]
  lassign $input_box($channel) input_x0 input_y0 input_x1 input_y1
  if {$channel < 2} {
    set south [list $input_x1 $core_lly $x1 $south_top]
  } else {
    set south [list $x0 $core_lly $input_x0 $south_top]
  }
  set group(channel$channel) [unit_region channel$channel [list [list $x0 $south_top $x1 $core_ury] $south]]
  set group(input$channel) [unit_region input$channel [list $input_box($channel)]]
}

array set members {}
foreach inst [array names unit] {
  set name $unit($inst)
  if {$name eq ""} {
    continue
  }
  $group($name) addInst $inst
  incr members($name)
}
puts "Regions: $seeded cells seeded by instance path, $shared cells shared by units and left free"
foreach name [lsort [array names members]] {
  puts [format "  %-10s %6d cells" $name $members($name)]
}
