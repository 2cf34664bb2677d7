# SPARE CELLS
# The tie nets stay out of the routing as special nets until the last step,
# and met1 is blocked over every spare between its rails, so that no signal
# wire on met1 covers a spare's pins. The blockage keeps 0.38 um off each row
# edge, the rail's half width and its spacing. The routed ECO reads a
# database that holds both already.
set block [ord::get_db_block]
set rail_keep [expr {round(0.38 * [$block getDbUnitsPerMicron])}]
set spares {}
set held 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lappend spares $inst
  if {[string match *_tie0 [$inst getName]]} {
    set net [[$inst findITerm LO] getNet]
    if {![$net isSpecial]} {
      $net setSpecial
      incr held
    }
  }
}
if {$held > 0} {
  set met1 [[[ord::get_db] getTech] findLayer met1]
  foreach inst $spares {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $met1 [$box xMin] [expr {[$box yMin] + $rail_keep}] \
      [$box xMax] [expr {[$box yMax] - $rail_keep}]
  }
  puts "Spare cells: $held tie nets held, met1 blocked over [llength $spares] spares"
}
