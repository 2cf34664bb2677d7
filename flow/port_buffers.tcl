# Sign-off wants a cell of its own at every port that switches, and the
# placer's port buffering left some inputs bare. Each input that does not
# drive exactly one buffer gets a buf_2 at its pin, kept from later repairs.
# The clock ports feed the root selects, which are their cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk_core clk_cam scan_clk}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(clk)?buf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  regsub -all {[^A-Za-z0-9]+} $name {_} stem
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects [get_ports $name]] \
    -location [list $x $y] -buffer_name input_$stem -net_name input_${stem}_net]
  set_dont_touch $buffer
  incr added
}
puts "Port buffers: $added inputs got a buffer at their pin"
