# ------------------------------------------------------------------
# pre_global_route.tcl    routing layers and capacity
# ------------------------------------------------------------------

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry only
# the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back for the detailed router. M2 carries the cells' pin
# access, and the first detailed route of the design (run 09, with 0.25
# on every layer and M2 at 36% use) stalled in its first iteration, so
# the global router keeps more of M2 and M3 free and takes the upper
# layers harder.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
