foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap have supply pins only, so the simulators need none of them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# NAME CLASHES
# Verilog gives nets and instances one name space, and the scan-enable tree
# names a buffer and its output net alike. The net is renamed here, in this
# copy only, and the count is printed so the clash stays visible.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
if {$renamed > 0} {
  puts "Netlist: $renamed nets share an instance's name and are renamed with _net"
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUTPUT)
puts "Netlist [file tail $::env(NETLIST_OUTPUT)] from [file tail $::env(NETLIST_DEF)], without [llength $physical_only] supply-only masters"
