read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ACCESS_DEF)
set block [ord::get_db_block]
set rail_keep [expr {round(0.38 * [$block getDbUnitsPerMicron])}]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  utl::error FLW 965 "The layout holds no spare cells."
}

# Wires of a net of its own on every met1 track across one spare between
# its rails, for the case that the check must fail.
if {[info exists ::env(SPARE_ACCESS_COVER)] && $::env(SPARE_ACCESS_COVER) ne ""} {
  set inst [$block findInst $::env(SPARE_ACCESS_COVER)]
  set box [$inst getBBox]
  set net [odb::dbNet_create $block spare_access_cover]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set met1 [[[ord::get_db] getTech] findLayer met1]
  set pitch [$met1 getPitch]
  for {set y [expr {[$box yMin] + $pitch / 2 + $pitch}]} {$y < [$box yMax] - $pitch} {incr y $pitch} {
    $encoder newPath $met1 ROUTED
    $encoder addPoint [$box xMin] $y
    $encoder addPoint [$box xMax] $y
  }
  $encoder end
  puts "Spare access: met1 wires laid across [$inst getName]"
}

# SPARES UNDER WIRES
# The spares that a met1 signal wire crosses between the rails, for the
# record. The routing below decides.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_spares {}
foreach inst $spares {
  set box [$inst getBBox]
  lappend row_spares([expr {[$box yMin] / $row_height}]) [list $inst [$box xMin] \
    [expr {[$box yMin] + $rail_keep}] [$box xMax] [expr {[$box yMax] - $rail_keep}]]
}
array set covered {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [string match spare_*_tie_lo [$net getName]]} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
      foreach item [lindex [array get row_spares $row] 1] {
        lassign $item inst box_x1 box_y1 box_x2 box_y2
        if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
          set covered([$inst getName]) 1
        }
      }
    }
  }
}
puts "Spare access: [array size covered] of [llength $spares] spares under met1 signal wires"

# TIE NETS
# A metal-only fix cuts a spare's tie connection, so the tie nets and their
# wires go.
set tie_nets 0
foreach inst $spares {
  if {[string match *_tie0 [$inst getName]]} {
    set net [[$inst findITerm LO] getNet]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
      incr tie_nets
    }
  }
}

# TEST NETS
# Every pin of a spare joins a test net of that spare. The two diodes of a
# cluster share one, since a net of one pin is not routed.
set pins [open $::env(ACCESS_PINS) w]
set nets [open $::env(ACCESS_NETS) w]
set test_nets [dict create]
foreach inst $spares {
  set name [$inst getName]
  regsub {_diode[0-9]+$} $name _diodes key
  set net_name spare_access_$key
  if {![dict exists $test_nets $net_name]} {
    dict set test_nets $net_name [odb::dbNet_create $block $net_name]
    puts $nets $net_name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm connect [dict get $test_nets $net_name]
    puts $pins "$name\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t$net_name"
  }
}
close $pins
close $nets
puts "Spare access: [llength $spares] spares, $tie_nets tie nets cut, [dict size $test_nets] test nets"
write_def $::env(ACCESS_OUTPUT)
