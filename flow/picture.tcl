set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(PICTURE_DEF)

# Cells, macros, pins, region outlines and the met5 straps. The met1 rails,
# met4 straps and tap cells would cover the logic at this scale.
save_image -width 1200 \
  -display_option {Layers/met1 false} \
  -display_option {Layers/met4 false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
