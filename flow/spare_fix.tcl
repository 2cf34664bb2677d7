# SPARE CELLS
# Once legalized the spares stand fixed and untouched, so that the tree, the
# repairs and the routed ECO neither move nor resize them, and no repair
# buffers a tie net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round($::env(SPARE_TRUNK_KEEP) * $dbu)}]

set trunks {}
set list [open $::env(RESULTS_DIR)/spare_trunks.txt]
while {[gets $list line] >= 0} {
  lappend trunks [lrange $line 1 end]
}
close $list

set spares {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  lappend spares $inst
  set box [$inst getBBox]
  foreach trunk $trunks {
    lassign $trunk x1 y1 x2 y2
    set dx [expr {max(min($x1, $x2) - [$box xMax], [$box xMin] - max($x1, $x2), 0)}]
    set dy [expr {max(min($y1, $y2) - [$box yMax], [$box yMin] - max($y1, $y2), 0)}]
    if {hypot($dx, $dy) < $keep} {
      utl::error FLW 963 [format "Spare %s at (%.2f, %.2f) um stands within %s um of a clock trunk run." \
        [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $::env(SPARE_TRUNK_KEEP)]
    }
  }
  if {[string match *_tie0 [$inst getName]]} {
    set net [[$inst findITerm LO] getNet]
    set_dont_touch [get_nets [$net getName]]
    lappend tie_nets [$net getName]
  }
}

# RECORD
set record [open $::env(RESULTS_DIR)/spare_cells.tsv w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
close $record
set record [open $::env(RESULTS_DIR)/spare_nets.txt w]
puts $record [join $tie_nets "\n"]
close $record
puts "Spare cells: [llength $spares] fixed, [llength $tie_nets] tie nets"
