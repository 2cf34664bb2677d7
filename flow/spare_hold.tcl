# SPARE CELLS
# The tie nets stay out of the routing as special nets until the last step,
# and met1 is blocked over every spare between its rails, so that no signal
# wire on met1 covers a spare's pins. The blockage keeps 0.38 um off each row
# edge, the rail's half width and its spacing. met3 and met4, the trunks'
# layers, are blocked round every spare by SPARE_TRUNK_KEEP, since the router
# can take a trunk far off its row: a shared clk_core segment once ran 170 um
# south, across a tracker cluster. The routed ECO reads a database that holds
# all of these already.
set block [ord::get_db_block]
set rail_keep [expr {round(0.38 * [$block getDbUnitsPerMicron])}]
set trunk_keep [expr {round($::env(SPARE_TRUNK_KEEP) * [$block getDbUnitsPerMicron])}]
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
  set tech [[ord::get_db] getTech]
  foreach inst $spares {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer met1] [$box xMin] [expr {[$box yMin] + $rail_keep}] \
      [$box xMax] [expr {[$box yMax] - $rail_keep}]
    foreach layer {met3 met4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $trunk_keep}] \
        [expr {[$box yMin] - $trunk_keep}] [expr {[$box xMax] + $trunk_keep}] [expr {[$box yMax] + $trunk_keep}]
    }
  }
  puts "Spare cells: $held tie nets held, met1 blocked over [llength $spares] spares, met3 and met4 round them"
}
