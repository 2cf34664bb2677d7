foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# NETLIST
# link_design stops at an instance whose master no LEF holds.
set top $::env(HANDOFF_TOP)
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# PORTS
set file [open $::env(HANDOFF_PINS)]
set abstract_pins [split [string trim [read $file]] \n]
close $file
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
if {$ports ne $abstract_pins} {
  error "the netlist's ports differ from the abstract's pins"
}

# CONSTRAINTS
# Both modes are read into one session only to show that every object they
# name exists in the netlist. The top level has no copy of the sign-off
# helper, so the files must source nothing, and any warning fails.
foreach sdc $::env(HANDOFF_SDCS) {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text]} {
    error "$sdc sources another file"
  }

  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  puts $report
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -nocase -line {^.*warning.*$} $report warning]} {
    error "$sdc reads with a warning: $warning"
  }
}

puts "Netlist links with [llength [[ord::get_db_block] getInsts]] instances, matches the abstract's [llength $ports] pins and reads [llength $::env(HANDOFF_SDCS)] SDC files cleanly"
