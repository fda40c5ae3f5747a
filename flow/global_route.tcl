# ROUTING RESOURCES
# The cell pins on M1 and M2 and the SRAM pins on M4 keep the usual reserve
# for pin access. M5 to M7 hold no pins, only the nets that cross the macro
# row between the two wide channels, so they keep a smaller reserve. With the
# stock reserve those crossings overflowed at the pin edges of u_lvl1 and
# u_lvl2 (runs/route.rst).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
