# LAYER ADJUSTMENTS
# Global routing takes back most of the derating that placement planned
# with. At 0.65, 0.5 and 0.15, and still at 0.25, 0.25 and 0.05, gcell edges
# beside the SRAM pin edges and in the command queue ended over their derated
# capacity. The platform's own setting is 0.05 on every layer, and the
# detailed router closes this block in seconds with the reserve below.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
