# =====================================================================
# route_layers.tcl : global-route capacity of M6 over the banks
# =====================================================================

# M6 is the one east-west layer over the banks, and the via stacks of the
# macro grid there are already counted as blockages. With the kit's 25%
# reserve on top, the gated RTL overflowed by one track on nine M6 gcell
# edges at the bank edges (trial 016A), so M6 keeps 15%.
set_global_routing_layer_adjustment M6 0.15
