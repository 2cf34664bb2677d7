read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_TIMING_MODEL)

# SOCKET
# The top level sees the block as this one cell, so a netlist that holds
# only an instance of it, with ports of the same names, stands in for the
# chip.
set top $::env(HANDOFF_TOP)
set cell [get_lib_cells -quiet $::env(HANDOFF_LIBRARY)/$top]
if {$cell eq ""} {
  error "no cell $top in $::env(HANDOFF_TIMING_MODEL)"
}
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    continue
  }
  set base [get_name $pin]
  if {[regexp {^(.*)\[([0-9]+)\]$} $base -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base [sta::liberty_port_direction $pin]
}

set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [dict get $bits $base]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set socket ${top}_socket
set file [open $::env(HANDOFF_SOCKET) w]
puts $file "module $socket ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $::env(HANDOFF_SOCKET)
link_design $socket

# CONSTRAINTS
# Each mode in turn. An object that the block's cell does not show fails.
foreach sdc $::env(HANDOFF_SDCS) {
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

puts "$::env(HANDOFF_LIBRARY) reads [llength $::env(HANDOFF_SDCS)] SDC files cleanly on [dict size $directions] ports"
