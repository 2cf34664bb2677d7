set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the met5 straps. The met1 rails, met4 straps and
# tap cells would cover the logic at this scale. A routed layout shows its
# met2 and met3 wires instead of the straps.
set options [list {Layers/met1 false} {Layers/met4 false} {Instances/Physical/* false} {{Misc/Detailed view} true}]
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  lappend options {Layers/met5 false} {Layers/via false} {Layers/via2 false} {Layers/via3 false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 1200 {*}$arguments $::env(PICTURE_PNG)
