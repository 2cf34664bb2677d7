set output $::env(POWER_OUTPUT)

# DESIGN
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(POWER_DEF)
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# A placed layout has no wires yet, so its nets are estimated from placement.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  source $::env(POWER_RC_SETTINGS)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $output.annotation
report_activity_annotation -report_unannotated > $output.unannotated

# POWER
report_power > $output

# POWER OF EACH CELL
# The table step groups the cells by name and master.
set cells [open $output.cells w]
puts $cells "cell\tmaster\tinternal\tswitching\tleakage"
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $cells [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage] \t]
}
close $cells
set file [open $output a]
puts $file "def $::env(POWER_DEF)"
puts $file "vcd $::env(POWER_VCD)"
puts $file "parasitics $parasitics"
close $file
puts "Power from [file tail $::env(POWER_VCD)] written to [file tail $output], parasitics $parasitics"
