read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set routed [dict create]
set list [open $::env(HOLD_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set routed $name 1
}
close $list

# HELD NETS
# The router moves the wires of neighbouring nets and of the clock trunks,
# whatever their wire type. In this scratch session every net that the change
# leaves alone therefore becomes a special net, with its wires as special
# shapes, which the router only avoids. Only the changed nets' wiring is
# taken from here into the changed layout.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "HOLD: $held nets held, [dict size $routed] to route"

# TRUNK SPACING
# A held trunk keeps only the minimum spacing as a special net. A blockage of
# half its 0.6 um spacing round each met3 wire keeps the rest.
set trunk_layer [$tech findLayer met3]
set margin [expr {[$trunk_layer getSpacing]}]
set blocked 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met3"} {
        continue
      }
      odb::dbObstruction_create $block $trunk_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr blocked
    }
  }
}
puts "HOLD: $blocked trunk wires kept at their spacing"

# ROUTING
set_routing_layers -signal met1-met4
global_route -verbose
set drc_report $::env(HOLD_REPORTS)/hold_route_drc.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1

# CHECKS
# The blockages overlap the trunk wires that they surround, which the router
# reports as shorts of held nets. Only a violation of a routed net counts.
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    if {[dict exists $routed [string range $source 4 end]]} {
      incr violations
      puts "HOLD: $line"
      break
    }
  }
}
close $report
if {$violations > 0} {
  utl::error FLW 961 "HOLD: $violations routing violations on the routed nets."
}
set antenna_violations [check_antennas -report_file $::env(HOLD_REPORTS)/hold_route_antennas.log]
if {$antenna_violations > 0} {
  utl::error FLW 962 "HOLD: $antenna_violations antenna violations."
}

# OUTPUT
# Only the routed nets are taken from this session, so the held nets' special
# shapes, some of which DEF can't express, are dropped before writing.
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
}
write_def $::env(HOLD_OUTPUT)
