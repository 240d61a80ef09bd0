# LAYER ADJUSTMENTS
# Global routing takes back most of the derating that placement planned
# with. At 0.65, 0.5 and 0.15, and still at 0.4, 0.3 and 0.1, the command
# queue and the search-window aligner beside the SRAMs left gcell edges over
# their derated capacity once repair had added its buffers. The detailed
# router closes this block in seconds, so it needs no larger reserve.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
