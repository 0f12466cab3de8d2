# Global routing preparation

# Reserve the pin layers for the detailed router
# In route2, with 15% taken off every layer, global routing used 38.5% of M2
# and 44.1% of M3 but only 21.6% of M4, 22.5% of M5, 17.2% of M6 and 7.6% of
# M7, and the detailed router spent its rounds on M2 and M3 shorts around
# the cell pins. M2 and M3 therefore keep more room for pin access, and the
# upper layers take the long wires. M4 stays low because the SRAM and L1
# response pins crowd it at the macro edges (overflows there at 20% and 25%).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.12
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Route the clock nets where the estimate puts them
# The flow estimates clock wires on M5, and the router was free to take M2.
set_routing_layers -signal M2-M7 -clock M4-M7
