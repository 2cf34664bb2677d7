# One session per mode, so that no mode's constraints mix with another's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set failures {}

# CONSTRAINTS
# The endpoints that this mode leaves untimed are written out; the make rule
# fails on those that no mode times, since the scan inputs are timed in shift
# alone and the synchronizers behind asynchronous pins only in functional mode.
set sdc $::env(CHECK_PLACE_SDC)
sta::redirect_string_begin
read_sdc $sdc
set text [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|matches nothing|no objects} $text]
if {$unmatched > 0} {
  puts $text
  lappend failures "[file tail $sdc]: $unmatched constraints match nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set names {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints?} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend names $name
  } elseif {$listing && [string trim $line] ne ""} {
    set listing 0
  }
}
set untimed [open $::env(CHECK_PLACE_UNTIMED) w]
puts -nonewline $untimed [join [lsort -unique $names] "\n"]
close $untimed
puts "[file tail $sdc]: [llength $names] endpoints untimed"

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
puts "Flow checks passed for [file tail $sdc]: constraints, placement and supply"
