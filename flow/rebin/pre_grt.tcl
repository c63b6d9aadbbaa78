# ============================================================================
# pre_grt.tcl : rebin routing reserve by layer
# ============================================================================

# The stock reserve of a quarter on every layer left the rebin's global
# route 57 to 97 tracks over capacity on M3 and M5, on edges with free
# tracks, and spreading the cells did not lower it. M3 takes the cells'
# vertical pin access and carries three quarters of its capacity, so it
# keeps more. M5 has no pins, and its straps are blockages already. M6
# holds the port pins.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6 0.10
