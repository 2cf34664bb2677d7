set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_OUTPUT)

# DESIGN
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# A placed layout has no wires yet, so its nets are estimated from placement,
# and the table says so.
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(CLOCK_RC_SETTINGS)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK NETWORK
# Each sink is followed back to its clock port, one net at a time. The nodes
# are driving pins, because two clock paths part where a net fans out, and
# the reconvergence credit is taken at that pin. A cell that is not listed
# below ends the walk, and its sinks are reported as unclocked.
array set net_driver {}
set walk_through {
  {__(clk)?inv(lp)?_|__bufinv_}                           A    1
  {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dly(gate|metal)}  A    0
  {__s?dlclkp_}                                           CLK  0
  {__nand2_}                                              A    1
}

proc driver_of {pin_name} {
  global net_driver walk_through
  set net [get_nets -quiet -of_objects [sta::find_pin $pin_name]]
  if {$net eq ""} {
    return [list none "" "" 0]
  }
  set net_name [get_full_name $net]
  if {[info exists net_driver($net_name)]} {
    return $net_driver($net_name)
  }
  set result [list none "" "" 0]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set result [list port [get_full_name $port] "" 0]
    }
  }
  if {[lindex $result 0] eq "none"} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    # A paired trunk stage drives its net twice in parallel: the walk follows
    # the first copy by name.
    if {[llength $driver] > 1} {
      set driver [lindex [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $driver] 0]
    }
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set result [list stop [get_full_name $driver] $master 0]
      foreach {pattern input inverting} $walk_through {
        if {[regexp $pattern $master]} {
          set result [list cell [get_full_name $driver] "[get_full_name $cell]/$input" $inverting]
          break
        }
      }
      if {[regexp {__conb_} $master]} {
        set result [list tie [get_full_name $driver] $master 0]
      }
    }
  }
  set net_driver($net_name) $result
  return $result
}

set nodes {}
array set parent {}
array set inverting {}
array set node_kind {}
set sinks {}
set unclocked {}

proc add_path {pin} {
  global nodes parent inverting node_kind
  set node $pin
  set follow $pin
  while {1} {
    lassign [driver_of $follow] kind name input invert
    switch $kind {
      port {
        set parent($node) $name
        if {![info exists node_kind($name)]} {
          set node_kind($name) port
          set inverting($name) 0
          lappend nodes $name
        }
        return $name
      }
      cell {
        set parent($node) $name
        if {[info exists node_kind($name)]} {
          return [root_of $name]
        }
        set node_kind($name) cell
        set inverting($name) $invert
        lappend nodes $name
        set node $name
        set follow $input
      }
      default {
        return [list $kind $name $input]
      }
    }
  }
}

proc root_of {node} {
  global parent node_kind
  while {$node_kind($node) ne "port"} {
    set node $parent($node)
  }
  return $node
}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set root [add_path $name]
  if {[lindex $root 0] in {tie none stop}} {
    lappend unclocked [list $name $root]
    continue
  }
  lappend sinks [list $name $root [get_property [get_cells -of_objects $pin] ref_name]]
}

# ARRIVALS
proc arrivals {name} {
  set object [sta::find_pin $name]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $object $property]
    lappend values [expr {$value eq "" ? "nan" : $value}]
  }
  return $values
}

array set derated {}
foreach node $nodes {
  set derated($node) [arrivals $node]
}
foreach sink $sinks {
  set name [lindex $sink 0]
  set derated($name) [arrivals $name]
}

# REGIONAL ENABLES
# The enable flop of each region is region_enable_q[k] of the line-phase
# controller, in the order of the gates below.
set gates {u_gate_chan0 u_gate_chan1 u_gate_chan2 u_gate_chan3 u_gate_matcher u_gate_tracker}
array set enable_flop {}
foreach cell [get_cells -quiet u_phase.region_enable_q*] {
  if {[regexp {^u_phase\.region_enable_q\[([0-9]+)\]} [get_full_name $cell] -> index]} {
    lappend enable_flop($index) $cell
  }
}

set enables {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  set gate [lindex $gates $index]
  set gate_pin [sta::find_pin $gate.u_cell/GATE]
  set flop_name missing
  set setup nan
  set hold nan
  if {[info exists enable_flop($index)] && [llength $enable_flop($index)] == 1 && $gate_pin ne "NULL"} {
    set flop_name [get_full_name $enable_flop($index)]
    set start [sta::find_pin $flop_name/CLK]
    foreach {delay variable} {max setup min hold} {
      set ends [find_timing_paths -from $start -to $gate_pin -path_delay $delay]
      if {[llength $ends] == 1} {
        set $variable [get_property [lindex $ends 0] slack]
      }
    }
  }
  lappend enables [list $gate $flop_name $setup $hold]
}

# NOMINAL ARRIVALS
unset_timing_derate
array set nominal {}
foreach sink $sinks {
  set name [lindex $sink 0]
  set nominal($name) [arrivals $name]
}

# OUTPUT
set file [open $output w]
puts $file "corner\t$corner"
puts $file "def\t$::env(CLOCK_DEF)"
puts $file "parasitics\t$parasitics"
foreach node $nodes {
  set up [expr {[info exists parent($node)] ? $parent($node) : "-"}]
  puts $file [join [concat [list node $node $up $node_kind($node) $inverting($node)] $derated($node)] "\t"]
}
foreach sink $sinks {
  lassign $sink name root master
  puts $file [join [concat [list sink $name $parent($name) $root $master] $derated($name) $nominal($name)] "\t"]
}
foreach item $unclocked {
  puts $file [join [concat unclocked $item] "\t"]
}
foreach enable $enables {
  puts $file [join [concat enable $enable] "\t"]
}
close $file
puts "Clock network at $corner: [llength $sinks] sinks, [llength $nodes] nodes, [llength $unclocked] unclocked, $parasitics"
