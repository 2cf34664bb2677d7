source $::env(FLOW_DIR)/conb_padding.tcl

# LAYERS
# Less of met1 and met2 is offered to the global router, where the cell pins
# and the macro channels crowd the tracks, so the detailed router finds room.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/spare_hold.tcl
