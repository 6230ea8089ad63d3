# ==============================================================================
# eco_hooks.tcl    router commands of the metal-only ECO
# ==============================================================================

# Layers of the changed nets, which the routers keep to
proc eco_hold_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Opens, dead ends, rings and joints of the wiring, by metal alone
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
