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
