# conb_1 beside some cells breaks the poly spacing rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Spares keep a free site on either side, so that a neighbour's pin is
# reached without a wire across the blockage over the spare.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] > 0} {
  set_placement_padding -instances $spare_cells -left 1 -right 1
}
