read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach library $::env(HANDOFF_TIMING_MODELS) {
  read_liberty $library
}

# ABSTRACT
set top $::env(HANDOFF_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) holds no macro $top"
}

# PIN LAYERS
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set allowed {met5}
    lappend supply_pins [$mterm getName]
  } else {
    set allowed {met2 met3}
    lappend signal_pins [$mterm getName]
  }
  if {[llength $layers] == 0} {
    error "pin [$mterm getName] has no shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
      error "pin [$mterm getName] has a shape on $layer"
    }
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  error "the supply pins are {$supply_pins}, not VDD and VSS"
}

# The chip routes its own met5 straps over the block, so met5 must carry pins alone.
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "met5"} {
    error "the abstract blocks met5"
  }
}

# TIMING MODELS
set signal_pins [lsort $signal_pins]
foreach library $::env(HANDOFF_LIBRARY_NAMES) {
  set cell [get_lib_cells -quiet $library/$top]
  if {$cell eq ""} {
    error "no cell $top in library $library"
  }
  set model_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      lappend model_pins [get_name $pin]
    }
  }
  if {[lsort $model_pins] ne $signal_pins} {
    error "the pins of $library differ from the abstract's"
  }
}

set file [open $::env(HANDOFF_PINS) w]
puts $file [join $signal_pins \n]
close $file
puts "Abstract and timing models agree: [llength $signal_pins] signal pins, supply pins on met5"
