# ==============================================================================
# global_route.tcl    layer adjustments for global routing
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of each layer held back for the detailed router. With the platform's
# 0.25 everywhere, a few gcell edges overflowed, all horizontal, in the band
# of cells under the SRAM row (y 61 to 66 um) at the mouths of the channels:
# wires along the row cannot climb over the SRAMs below M5. The horizontal
# layers give up part of their share there. These values took the excess from
# 6 edges to one at the Rsp channel (x 168 um, y 64 um), which lower values
# on M2, M4 and M6 (down to 0.15, 0.05 and 0) did not remove.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
