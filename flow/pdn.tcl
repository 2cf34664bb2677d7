set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MET5 STRAP WIDTH
# Each strap runs the length of the die and is fed at both ends, so a load
# spread evenly along it drops I*R/8 at the middle. The straps of one net
# share the block's current, and they may take IR_STRAP_SHARE of the budget.
# VDD and VSS alternate at half the pitch. With an odd count VSS has the
# extra strap, so VDD sets the width.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set pitch $::env(STRAP_PITCH)
set strap_count [expr {int(floor($core_height / ($pitch / 2.0)))}]
set straps [expr {$strap_count / 2}]
set current [expr {($::env(CELL_POWER_MW) + $::env(MACRO_POWER_MW)) / $::env(SUPPLY_VOLTAGE) / 1000.0}]
set sheet [[[ord::get_db_tech] findLayer met5] getResistance]
set budget [expr {$::env(SUPPLY_VOLTAGE) * $::env(IR_BUDGET_PCT) / 100.0 * $::env(IR_STRAP_SHARE)}]
set strap_current [expr {$current / $straps}]
set width [expr {ceil($strap_current * $sheet * $die_width / (8 * $budget) * 10) / 10.0}]
set drop [expr {$strap_current * $sheet * $die_width / $width / 8}]
puts [format "Power grid: %.1f mA per net over %d met5 straps of each net, %.2f mA each" \
  [expr {$current * 1000}] $straps [expr {$strap_current * 1000}]]
puts [format "Power grid: met5 %.4f ohm/sq, strap %.1f um wide and %.0f um long, %.2f ohm" \
  $sheet $width $die_width [expr {$sheet * $die_width / $width}]]
puts [format "Power grid: %.1f mV drop at mid-strap, %.2f%% of %.2f V (budget %.1f mV)" \
  [expr {$drop * 1000}] [expr {100 * $drop / $::env(SUPPLY_VOLTAGE)}] $::env(SUPPLY_VOLTAGE) [expr {$budget * 1000}]]

# CORE GRID
# met4 is cut back around the macros, so its straps stand between and beside
# them. The met5 straps cross the whole strip and are the block's pins.
set offset [expr {($core_height - ($strap_count - 1) * $pitch / 2.0) / 2.0}]
define_pdn_grid -name core -voltage_domains {CORE} -pins {met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The SRAMs bring vccd1 and vssd1 up on met4 bars along their sides, where
# the met5 straps land on them.
define_pdn_grid -name sram -voltage_domains {CORE} -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
