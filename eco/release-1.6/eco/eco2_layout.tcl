source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set touched [dict create]
set mapping {}

# QUERIES
# Names of the netlist reach the database with their brackets escaped.
proc inst_named {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "ECO 2: $prefix names [llength $found] cells."
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "ECO 2: [$inst getName]/$pin has no net."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The origin of a net through buffers and inverters, with the number of
# inversions on the way: a port's name or a driving pin's instance.
proc origin_of {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_[0-9]+$} $master]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $inversions]
    }
    if {[regexp {__(inv|clkinv)_} $master]} {
      incr inversions
    }
    set net [net_of $inst A]
  }
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# SPARES
# The nearest spare of a kind whose inputs are all still tied. Its inputs
# leave the tie net as they are connected.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[a-z0-9\]+_\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]] ||
        [dict exists $::used [$inst getName]]} {
      continue
    }
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 972 "ECO 2: no free $kind spare left."
  }
  dict set ::used [$best getName] 1
  return $best
}
set used [dict create]

proc use_spare {kind near function} {
  lassign [centre_of $near] x y
  set spare [nearest_spare $kind $x $y]
  lassign [centre_of $spare] spare_x spare_y
  set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($::units)}]
  lappend ::mapping [list $function [$spare getName] [$near getName] [format %.1f $distance]]
  return $spare
}

# EDGE_THRESHOLD BITS 6 TO 4
# The flops keep their reset levels and store the complement. The write data
# reaches the bank's hold mux through an inverter, the mux's hold input and
# the next flop's scan input stay on the stored bit, and every other reader
# takes it through an inverter.
foreach bit {4 5 6} {
  set flop [inst_named "u_regs.edge_threshold_q\[$bit\]\$"]
  set stored [net_of $flop Q]
  set mux [[driver_of [net_of $flop D]] getInst]
  set data_pin NULL
  set hold_pin NULL
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [origin_of [$iterm getNet]] kind name inversions
    if {$kind eq "port" && $name eq "reg_wdata\[$bit\]" && $inversions % 2 == 0} {
      set data_pin $iterm
    } elseif {$kind eq "pin" && $name eq "[$flop getName]/Q" && $inversions % 2 == 0} {
      set hold_pin $iterm
    }
  }
  if {$data_pin eq "NULL" || $hold_pin eq "NULL"} {
    utl::error FLW 973 "ECO 2: the hold mux of edge_threshold_q\[$bit\] was not found."
  }

  set data_inverter [use_spare inv $mux "reg_wdata\[$bit\] inverted into [$mux getName]/[[$data_pin getMTerm] getName]"]
  set data_net [$data_pin getNet]
  connect [$data_inverter findITerm A] $data_net
  connect $data_pin [new_net eco2_wdata_n$bit]
  connect [$data_inverter findITerm Y] [$data_pin getNet]

  set read_inverter [use_spare inv $flop "edge_threshold\[$bit\] read from the stored complement"]
  set readers [new_net eco2_edge_threshold_$bit]
  foreach iterm [$stored getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || $iterm eq $hold_pin} {
      continue
    }
    set scan_only [expr {[[$iterm getMTerm] getName] eq "SCD"}]
    if {!$scan_only && [regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} {
      set scan_only 1
      foreach buffered [[net_of $load X] getITerms] {
        if {[$buffered isInputSignal] && [[$buffered getMTerm] getName] ne "SCD"} {
          set scan_only 0
        }
      }
    }
    if {!$scan_only} {
      connect $iterm $readers
    }
  }
  connect [$read_inverter findITerm A] $stored
  connect [$read_inverter findITerm Y] $readers
  if {[$hold_pin getNet] ne $stored} {
    connect $hold_pin $stored
  }
}

# ID
# The layout's read decode has a net for a read of address 0, which the mux
# on each changed read-data bit selects: bit 0 then loads 0 and bit 1 loads 1.
# scripts/net_functions.py found the net by random simulation, and the
# equivalence check proves the result.
set read_id [$block findNet _002025_]
if {$read_id eq "NULL" || [driver_of $read_id] eq "NULL"} {
  utl::error FLW 974 "ECO 2: the address-0 read net _002025_ is missing."
}
foreach {bit level} {0 LO 1 HI} {
  set flop [inst_named "u_regs.rdata_q\[$bit\]\$"]
  set data [net_of $flop D]
  set mux [use_spare mux2 $flop "reg_rdata\[$bit\] loads $level on a read of ID"]
  connect [$mux findITerm A0] $data
  connect [$mux findITerm S] $read_id
  if {$level eq "HI"} {
    set cluster [regsub {_mux2[0-9]+$} [$mux getName] {}]
    set tie [$block findInst ${cluster}_tie0]
    set high [new_net ${cluster}_tie_hi]
    connect [$tie findITerm HI] $high
    connect [$mux findITerm A1] $high
  }
  set loaded [new_net eco2_rdata_$bit]
  connect [$flop findITerm D] $loaded
  connect [$mux findITerm X] $loaded
}

# RECORD
set record [open $::env(RESULTS_DIR)/eco2_mapping.tsv w]
puts $record "function\tspare\tnear\tdistance (um)"
foreach entry $mapping {
  puts $record [join $entry "\t"]
}
close $record
set nets [open $::env(RESULTS_DIR)/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets
puts "ECO 2: [llength $mapping] spares used, [dict size $touched] nets to route"
foreach entry $mapping {
  puts "ECO 2: [join $entry { | }]"
}

write_def $::env(RESULTS_DIR)/6_0_edited.def
