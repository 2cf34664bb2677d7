# Usage: $OPENROAD_EXE -exit scripts/clock_stages.tcl, the router that the tools include names, since it reads the flow's databases; with STAGE_ODB, STAGE_LIBS, STAGE_SDC, STAGE_SPEF,
# STAGE_CELLS (driver instances) and STAGE_OUTPUT set.

# DESIGN
foreach liberty $::env(STAGE_LIBS) {
  read_liberty $liberty
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(STAGE_RC_SETTINGS)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
unset_timing_derate
report_wns
puts [get_property [sta::find_pin clk_trunk_shared_2/Y] arrival_max_rise]

proc pin_values {pin} {
  set object [sta::find_pin $pin]
  if {$object eq "NULL"} {
    error "no pin $pin"
  }
  set arrival [expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}]
  set slew [get_property $object slew_max]
  return [list $arrival $slew]
}

# STAGES
# One line for each driver: its input slew and arrival, the cell delay, the
# load on its output net split into pins and wire, and the wire delay to the
# latest load.
set file [open $::env(STAGE_OUTPUT) w]
puts $file [join {cell master input_slew cell_delay output_slew loads pin_cap wire_cap wire_delay latest_load} \t]
foreach name $::env(STAGE_CELLS) {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set input ""
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    regexp {[^/]+$} [get_full_name $pin] port
    if {[get_property $pin direction] eq "output"} {
      set output [get_full_name $pin]
    } elseif {$port in {A A0 CLK}} {
      set input [get_full_name $pin]
    }
  }
  lassign [pin_values $input] input_arrival input_slew
  lassign [pin_values $output] output_arrival output_slew
  set net [get_nets -of_objects [get_pins $output]]
  set pin_cap 0.0
  set latest 0.0
  set latest_load ""
  set loads 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    incr loads
    lassign [pin_values [get_full_name $load]] load_arrival
    if {$load_arrival - $output_arrival > $latest} {
      set latest [expr {$load_arrival - $output_arrival}]
      set latest_load [get_full_name $load]
    }
  }
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    error "report_net gave no capacitance for [get_full_name $net]: $text"
  }
  puts $file [join [list $name $master [format %.3f $input_slew] [format %.3f [expr {$output_arrival - $input_arrival}]] \
    [format %.3f $output_slew] $loads $pin_cap $wire_cap \
    [format %.3f $latest] $latest_load] \t]
}
close $file
