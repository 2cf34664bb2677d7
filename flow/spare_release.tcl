read_db $::env(RESULTS_DIR)/$::env(SPARE_INPUT).odb
set block [ord::get_db_block]
set rail_keep [expr {round(0.38 * [$block getDbUnitsPerMicron])}]
set trunk_keep [expr {round($::env(SPARE_TRUNK_KEEP) * [$block getDbUnitsPerMicron])}]

# BLOCKAGES AND TIE NETS
# The blockages over the spares go, and the tie nets become ordinary nets
# again, to be routed on their own with every other net held.
set spare_boxes [dict create]
set tie_nets 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict set spare_boxes [list met1 [$box xMin] [expr {[$box yMin] + $rail_keep}] [$box xMax] \
    [expr {[$box yMax] - $rail_keep}]] 1
  foreach layer {met3 met4} {
    dict set spare_boxes [list $layer [expr {[$box xMin] - $trunk_keep}] [expr {[$box yMin] - $trunk_keep}] \
      [expr {[$box xMax] + $trunk_keep}] [expr {[$box yMax] + $trunk_keep}]] 1
  }
  if {[string match *_tie0 [$inst getName]]} {
    [[$inst findITerm LO] getNet] clearSpecial
    incr tie_nets
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[dict exists $spare_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [dict size $spare_boxes]} {
  utl::error FLW 964 "$removed of [dict size $spare_boxes] spare blockages removed."
}
puts "Spare cells: $removed blockages removed, $tie_nets tie nets to route"
write_def $::env(RESULTS_DIR)/$::env(SPARE_OUTPUT).def
