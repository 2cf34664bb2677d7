# The second inverter of each paired trunk stage took only its input at the
# tree, since every repair refuses a net with two drivers. After the routed
# ECO it joins its stage's output net, whose wires are then routed again.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PAIR_INPUT).odb $::env(PAIR_INPUT).sdc
source $::env(FLOW_DIR)/global_route_setup.tcl

set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_.*_pair$} [$inst getName]]} {
    lappend pairs $inst
  }
}
file copy -force $::env(RESULTS_DIR)/$::env(PAIR_INPUT).sdc $::env(RESULTS_DIR)/$::env(PAIR_OUTPUT).sdc
if {[llength $pairs] == 0} {
  puts "Clock pairs: none"
  orfs_write_db $::env(RESULTS_DIR)/$::env(PAIR_OUTPUT).odb
  exit
}

# JOIN
remove_fillers
global_route -start_incremental
foreach inst $pairs {
  regsub {_pair$} [$inst getName] "" stage
  set net [[[$block findInst $stage] findITerm Y] getNet]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Clock pairs: [llength $pairs] second inverters joined to their stages' output nets"

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/pairs_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/pairs_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(PAIR_OUTPUT).odb
