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
# name exists in the netlist.
foreach sdc $::env(HANDOFF_SDCS) {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {not found|matches nothing|no objects} $text]} {
    error "$sdc names objects that the netlist lacks"
  }
}

puts "Netlist links with [llength [[ord::get_db_block] getInsts]] instances and matches the abstract's [llength $ports] pins"
