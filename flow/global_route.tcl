# ==============================================================================
# global_route.tcl    layer adjustments for global routing
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of each layer held back for the detailed router. With the platform's
# 0.25 everywhere, a few gcell edges overflowed, all horizontal, in the band
# of cells under the SRAM row (y 61 to 66 um) at the mouths of the channels:
# wires along the row cannot climb over the SRAMs below M5. The horizontal
# layers give up part of their share there. With 0.25 on M2 and 0.15 on M4,
# one M4 edge stayed over by a track, first at the Rsp channel mouth (x 168 um,
# y 64 um) and, once the mouths held no cells, beside the Snp mouths (x 109
# and 128 um, y 58 to 62 um). These values leave none.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# Overflow removal gets more rounds than the stock 30.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 5 -verbose"

# ------------------------------------------------------------------------------
# Modes for the repair after global routing
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] modes.tcl]
load_timing_modes

# ------------------------------------------------------------------------------
# Hold left to the ECO
# ------------------------------------------------------------------------------
# The repair on global routes still mends setup, but hold only where an end
# misses by more than 1 ns, which none does. In r10b its hold pass added 2,122
# buffers for 19 ends that had moved under the margin since the tree. The ECO
# mends such ends on extracted wires, as sign-off reads them: 17 buffers for
# 31 ends in r10c.
set ::env(HOLD_SLACK_MARGIN) -1000
