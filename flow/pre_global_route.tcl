# the platform keeps 25% of every layer in reserve for the detailed router. M5 to M7 carry no pin
# access, and over the grid-store macros M6 is the only horizontal layer left for the read buses,
# so the upper layers keep 10%. At 25% on M2 to M4 the route stopped with 32 single tracks over
# capacity in scattered gcells, so the lower layers keep 20%.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
