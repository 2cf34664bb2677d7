set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "No net scan_en to join the scan enables to."
}

# SCAN TWINS
# Every sky130 flop has a twin with SCD and SCE and otherwise the same pins.
# odb swaps a master only between equal pin lists, so each flop is rebuilt
# under its own name and its nets are moved over.
set swapped 0
array set counts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$inst getName] ($master_name)."
  }
  set name [$inst getName]
  $inst rename "${name}_unscanned"
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  # The scan input is held on the flop's own output until the chains are
  # stitched after global placement, so that no input floats meanwhile.
  set q [$twin findITerm Q]
  if {$q eq "NULL"} {
    set q [$twin findITerm Q_N]
  }
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $q_net
  }
  [$twin findITerm SCD] connect $q_net
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
  incr counts(sky130_fd_sc_hd__s$base)
}

# The enable gets its own buffer tree when the chains are stitched, so the
# placer must not buffer it before then.
set_dont_touch [get_nets scan_en]

puts "Scan swap: $swapped flops replaced by their scan twins"
foreach master [lsort [array names counts]] {
  puts [format "  %-28s %6d" $master $counts($master)]
}
