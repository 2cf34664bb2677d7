source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set failures {}

# CONSTRAINTS
# Every endpoint is timed, and every object that the SDC names exists.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $text -> count]} {
  puts $text
  lappend failures "$count unconstrained endpoints"
}
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set text [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|matches nothing|no objects} $text]
if {$unmatched > 0} {
  puts $text
  lappend failures "$unmatched constraints match nothing"
}

# PLACEMENT AND SUPPLY
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  puts "Flow check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Flow checks passed: constraints, placement and supply"
