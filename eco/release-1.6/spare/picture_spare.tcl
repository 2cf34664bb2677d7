set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(PICTURE_DEF)

# SPARES
# Used spares in the first highlight colour and free ones in the second, on
# the cells alone: at this scale the wires hide them.
set used {}
set record [open $::env(PICTURE_MAPPING)]
gets $record
while {[gets $record line] >= 0} {
  lappend used [lindex [split $line "\t"] 1]
}
close $record
set block [ord::get_db_block]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} {
    continue
  }
  if {[lsearch -exact $used $name] >= 0} {
    select -type Inst -name $name -highlight 0
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    select -type Inst -name $name -highlight 1
  }
}

# AREA
# The used spares with their neighbouring clusters and the register block.
set unit [$block getDbUnitsPerMicron]
lassign $box x0 y0 x1 y1
set margin 250
set area [list [expr {$x0 / $unit - $margin}] [expr {$y0 / $unit - $margin}] \
  [expr {$x1 / $unit + $margin}] [expr {$y1 / $unit + $margin}]]

set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}
save_image -area $area -width 1200 {*}$options $::env(PICTURE_PNG)
exit
